# Options of laypnr's own, read by the layout scripts through PNR_HOOKS

# laypnr's hold repair also pads endpoints that already meet the margin, so
# every hold repair asks it to repair only the endpoints that miss.
set hold_repair_options {-hold_missed_only}
