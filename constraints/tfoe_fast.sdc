# ==============================================================
# tfoe_fast.sdc : core period of the 1228.8 MHz speed grade
# ==============================================================

# Read ahead of func.sdc or shift.sdc. Every bound of one core period
# in those files follows this value.
set core_period 813.8
