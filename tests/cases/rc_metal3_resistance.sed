# Technology set-up with the Metal3 resistance 10% over the rules' value
s/^set_layer_rc -layer Metal3    -resistance 4.40000e-04 /set_layer_rc -layer Metal3    -resistance 4.84000e-04 /
