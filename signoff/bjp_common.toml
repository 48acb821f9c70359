# Settings of the block's sign-off at both grades, apart from what bjp.toml and
# bjp_1ghz.toml name: the layout, the grade and the design description of its period

design = "$design"


[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/bjp_func.sdc"]
vars = { BJP_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/bjp_shift.sdc"]
vars = { BJP_GRADE = "$grade" }

# full load: apply back to back while the next system is set up
[power]
workload = "test=workload,seed=1"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Feed points, the ends of our straps at the die edges, are generated from the final
# DEF into signoff/power_sources.toml (make power-sources).

# implementation results read by the checks
[files]
synth = "build/synth/bjp.v"
def = "$layout/bjp.def"
gds = "$layout/bjp.gds"

# scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains and the lockup latch are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the register-clock flops join the end of chain 7"

[[allow]]
what = "unread_input"
names = ["csr_tag[30]", "csr_tag[31]"]
reason = "reserved bits of the CSR tag, ignored by the specification's beat format"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each entering its domain through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata", "u_reg_port.read_hold"]
reason = "request fields held while reg_req is high and sampled after the synchronised request edge; read data held while the acknowledge level is high"

# design review case R3: the core half of the register port reset by the core reset
[[fault]]
name = "reg_port_core_half_on_core_reset"
patch = "tests/faults/reg_port_core_reset.patch"
fails = "bench:run/test=handshake,seed=12,verilator+rand+reset+2,verilator+seed+12"

# a working-queue macro's read clock gate held open, caught by the macro model's edge check
[[fault]]
name = "queue_gate_open"
patch = "tests/faults/queue_gate_open.patch"
fails = "bench"

# an inverse-store macro's clock gate held open, caught by the macro model's edge check
[[fault]]
name = "store_gate_open"
patch = "tests/faults/store_gate_open.patch"
fails = "bench"

# a lane's stages loading without an operand, caught by the stage check of the lane runs
[[fault]]
name = "lane_stage_without_operand"
patch = "tests/faults/lane_stage_without_operand.patch"
command = "make -f tests/lanes.mk test-lanes-4"
says = "loaded without an operand"

# the lanes' own gate blind to the inverter's requests, caught by the lane clock check
[[fault]]
name = "lane_clock_without_invert"
patch = "tests/faults/lane_clock_without_invert.patch"
command = "make -f tests/lanes.mk test-lanes-4"
says = "its clock did not bring"

# a working-queue read-data gate open outside reads, caught by the read-data check
[[fault]]
name = "queue_read_data_gate_open"
patch = "tests/faults/queue_read_data_gate_open.patch"
command = "make -f tests/lanes.mk test-lanes-4"
says = "read data loaded with no read returning"

# result words clocked on the falling edge, caught by the gated-edge check
[[fault]]
name = "apply_words_clock_inverted"
patch = "tests/faults/apply_words_clock_inverted.patch"
command = "make -f tests/lanes.mk test-lanes-4"
says = "rose off a rising edge"

# a row-group bit of apply stuck, seen only at two lanes
[[fault]]
name = "apply_group_bit_stuck"
patch = "tests/faults/apply_group_bit_stuck.patch"
command = "make -f tests/lanes.mk test-lanes-2"
says = "BENCH FAIL"
