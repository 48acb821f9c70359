# Simulator commands of the project's own checks (scripts/checks.mk)

# The bench sets no time unit, and the default one would round the core clock's half
# period to a whole nanosecond, so every run gets 1 ns with 1 ps precision.
# $(call rtl_simulation,FILES,TOP)
rtl_simulation = $(SIMULATOR) sim $(1) --top $(2) --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

# A netlist runs from X with the cell models' timing off.
gate_simulation = $(call rtl_simulation,$(1),$(2)) -nospecify

# $(call include_dir,DIR)
include_dir = -I$(1)

# Activity of bjp_tb.dut as SAIF between two times in ps. The run stops at the second
# time and then exits 1, so the caller judges the run by its log and its SAIF.
# $(call activity_window,SAIF,FROM_PS,TO_PS)
activity_window = --activity $(1) --activity-scope bjp_tb.dut --activity-from $(2) -timeout $(3)
