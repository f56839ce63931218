# Technology set-up (setup.tcl) that sets a 3 ns transition limit, over the kit's 2.5074 ns
/^    set_dont_use \$::tech_dont_use$/a\    set_max_transition 3.0 [current_design]
