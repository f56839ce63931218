# Top SDC with the functional clock cut from 7.5 to 6.0 ns, which the ECO stage cannot close
s/^\(    set clk_period\) 7\.5$/\1 6.0/
