# Trial of a register fix on the grade's spares. Spare flop spare_c00_dff0,
# whose clock pin the tree already hangs on clk_active, becomes a copy of
# the register file's discarded[10], 55 um away: it takes the register's D
# and reset nets and drives two of the register's five loads (the read data
# term and the counter's carry). No clock wire changes. The copy holds the
# register's value in every cycle, so the function stays as it was. The
# register keeps its own next-state loads and its scan path.

set flop {u_regfile.discarded[10]$_DFFE_PP0P_}
set copy spare_c00_dff0
set moved {_33756_/B2 _34025_/B}

proc loads {net_name} {
    set count 0
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Both under the root gate, so the copy needs no clock of its own
set gate [innermost_gate [net_of $flop/CLK]]
if {$gate ne $env(SPARE_CLOCK_GATE) || [innermost_gate [net_of $copy/CLK]] ne $gate} {
    error "$flop and $copy are not both under $env(SPARE_CLOCK_GATE)"
}
foreach pin {D RESET_B} {
    set net [net_of $flop/$pin]
    if {[loads $net] >= 8} { error "$net at $flop/$pin already drives 8 loads" }
}
set q [net_of $flop/Q]
foreach pin $moved {
    if {[net_of $pin] ne $q} { error "$pin is not a load of $flop" }
}
eco_watch $moved

eco_use $copy "copy of $flop"
eco_connect $copy/D [net_of $flop/D]
eco_connect $copy/RESET_B [net_of $flop/RESET_B]
eco_net eco_grade_trial_q
eco_connect $copy/Q eco_grade_trial_q
foreach pin $moved {
    eco_connect $pin eco_grade_trial_q
}
