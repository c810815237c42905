# Liberty timing model of the routed block at one corner

# With several corners loaded, a model takes some figures from the slow
# corner (the minimum period, in a trial here), so a session writes one.
if {[dict size $env(VIEW_CORNER_LIBS)] != 1} {
    error "a timing model is written with one corner loaded, not [dict keys $env(VIEW_CORNER_LIBS)]"
}
lassign $env(VIEW_CORNER_LIBS) corner libs
foreach lib $libs {
    read_liberty $lib
}
read_db $env(RESULTS_DIR)/$env(VIEW_STAGE).odb
read_spef $env(VIEWS_DIR)/$env(VIEW_NAME)_$corner.spef

# write_timing_model counts the input ports' driving cell into every arc, so
# the model is written from a copy of the constraints without set_driving_cell.
set file [open $env(SDC_FILE)]
set kept {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index $line end] eq "\\"} {
            error "a set_driving_cell command in $env(SDC_FILE) goes on over several lines"
        }
        continue
    }
    lappend kept $line
}
close $file
set constraints $env(RESULTS_DIR)/views_$corner.sdc
set file [open $constraints w]
puts -nonewline $file [join $kept \n]
close $file

set clock_tree_built 1
read_sdc $constraints

set name $env(VIEW_NAME)_$corner
write_timing_model -library_name $name $env(VIEWS_DIR)/$name.lib

# The model's area is the sum of the instances, about 7% below the outline
# that the block takes on the chip. The chip's area reports read this figure,
# so it is set to the die area.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
set file [open $env(VIEWS_DIR)/$name.lib]
set text [read $file]
close $file
if {[regsub -all {(\n\s*area : )[0-9.eE+-]+;} $text "\\1[format %.3f $outline];" text] != 1} {
    error "the model of $corner has no single area statement"
}
set file [open $env(VIEWS_DIR)/$name.lib w]
puts -nonewline $file $text
close $file

set report [open $env(REPORTS_DIR)/views.txt a]
puts $report [format "model %s: block setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
close $report
