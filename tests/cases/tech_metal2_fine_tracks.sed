# Technology set-up (setup.tcl) with Metal2 tracks at 0.40 um, finer than the LEF's 0.48 um pitch
s/Metal2 {0.0 0.48 0.0 0.42}/Metal2 {0.0 0.40 0.0 0.42}/
