# Grades of the block (ps). One layout serves both: it is closed at 1 GHz and judged at
# 1 GHz and at 850 MHz. Every core-clock port budget keeps its 850 MHz share of the
# period (530, 470 and 645 of 1,176 ps), rounded to the stricter picosecond at 1 GHz.
# The grade comes from BJP_GRADE, as a Tcl or an environment variable; the flow builds
# at 1ghz, which is also the default.
if {[info exists BJP_GRADE]} {
    set bjp_grade $BJP_GRADE
} elseif {[info exists ::env(BJP_GRADE)]} {
    set bjp_grade $::env(BJP_GRADE)
} else {
    set bjp_grade 1ghz
}
#                            period  stream in  stream out  pass-through
set bjp_grades [dict create \
    1ghz                  {  1000       451        400          549 } \
    850mhz                {  1176       530        470          645 } ]
if {![dict exists $bjp_grades $bjp_grade]} {
    error "unknown grade '$bjp_grade': 1ghz or 850mhz"
}
lassign [dict get $bjp_grades $bjp_grade] func_period stream_input_budget stream_output_budget pass_budget

# the register clock and its port budget are the same in both grades
set func_reg_period 5000
set reg_budget_func 2000
