# Trial of the metal-only stage: an inverter pair from cluster spare_c37 put
# ahead of a register of the cancel-and-equalize datapath, whose input has
# 6.5 ns of setup slack at the slow corner in release 1.1

set flop {u_cancel_equalize.line[1][23]$_DFF_P_}
set data [[find_pin $flop/D] getNet]
if {$data eq "NULL"} { error "$flop/D is not connected" }

eco_use spare_c37_inv0 "first inverter ahead of $flop/D"
eco_use spare_c37_inv1 "second inverter ahead of $flop/D"
eco_net eco_trial_0
eco_net eco_trial_1
eco_connect spare_c37_inv0/A [$data getName]
eco_connect spare_c37_inv0/Y eco_trial_0
eco_connect spare_c37_inv1/A eco_trial_0
eco_connect spare_c37_inv1/Y eco_trial_1
eco_connect $flop/D eco_trial_1
