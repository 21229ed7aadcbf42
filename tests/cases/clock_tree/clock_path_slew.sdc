# Clock path slew limit for the check's own cases
set_max_transition 0.5 -clock_path [all_clocks]
