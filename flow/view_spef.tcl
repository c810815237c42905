# Parasitics of the routed block for each corner

read_db $env(RESULTS_DIR)/$env(VIEW_STAGE).odb
extract_parasitics -ext_model_file $env(RCX_RULES)
set nominal $env(RESULTS_DIR)/views_nominal.spef
write_spef $nominal

# The platform's rules hold one nominal model. On this layout the kit's max
# and min rule sets give about 11% more and less wire capacitance than the
# kit's nominal set, so the slow and fast files carry the nominal extraction
# with its capacitance unit scaled, as sign-off scales its own.
set file [open $nominal]
set text [read $file]
close $file
set unit "*C_UNIT 1 PF"
set at [string first $unit $text]
if {$at < 0} {
    error "$nominal has no '$unit' line"
}
set nets [regexp -all -line {^\*D_NET } $text]

set report [open $env(REPORTS_DIR)/views.txt a]
dict for {corner scale} $env(VIEW_CAP_SCALES) {
    set spef [open $env(VIEWS_DIR)/$env(VIEW_NAME)_$corner.spef w]
    puts -nonewline $spef [string replace $text $at [expr {$at + [string length $unit] - 1}] "*C_UNIT $scale PF"]
    close $spef
    puts $report "spef $corner: $nets nets, wire capacitance $scale times the nominal extraction"
}
close $report
