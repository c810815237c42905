# Second trial of the metal-only stage: a spare flop clocked from a leaf of
# the clock tree. Spare flop spare_c43_dff0 becomes a copy of the pass
# sequencer's register fifo_tail, 8 um away: it takes the register's D,
# clock leaf and reset net, and drives two of the register's four loads. The
# copy holds the register's value in every cycle, so the function stays as
# it was. The register keeps its own feedback load (the XOR that forms its
# next state) and its scan path.
#
# Each net that gains a pin stays within the Liberty fanout limit of 8: the
# clock leaf goes from 6 to 7 loads, the reset net from 6 to 7, and the
# register's D net from 1 to 2.

set flop {u_pass_sequencer.fifo_tail$_DFFE_PP0P_}
set copy spare_c43_dff0
set leaf clknet_leaf_38__00401_
set moved {_32765_/A _32764_/A}

proc net_of {pin} {
    set net [[find_pin $pin] getNet]
    if {$net eq "NULL"} { error "$pin is not connected" }
    return [$net getName]
}

proc loads {net_name} {
    set count 0
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

if {[net_of $flop/CLK] ne $leaf} {
    error "$flop is clocked by [net_of $flop/CLK], not by $leaf"
}
foreach pin {CLK D RESET_B} {
    set net [net_of $flop/$pin]
    if {[loads $net] >= 8} { error "$net at $flop/$pin already drives 8 loads" }
}
set q [net_of $flop/Q]
foreach pin $moved {
    if {[net_of $pin] ne $q} { error "$pin is not a load of $flop" }
}

eco_use $copy "copy of $flop"
eco_connect $copy/CLK $leaf
eco_connect $copy/D [net_of $flop/D]
eco_connect $copy/RESET_B [net_of $flop/RESET_B]
eco_net eco_trial_flop_q
eco_connect $copy/Q eco_trial_flop_q
foreach pin $moved {
    eco_connect $pin eco_trial_flop_q
}
