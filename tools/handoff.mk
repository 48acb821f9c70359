# Commands of the hand-off package's steps (flow/handoff.mk)

# the timer that scripts/checks.mk runs too
STA ?= sta

# One timer session of a script in scripts/, with its inputs in the environment; on a
# failure the log's last lines.
# $(call run_timer,SCRIPT,LOG)
run_timer = $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
