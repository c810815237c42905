# Constraints of one mode as the timer holds them

if {$env(SIGNOFF_MODE) ni {func shift}} {
    error "constraints are handed off in the func and shift modes, not $env(SIGNOFF_MODE)"
}

set corners [dict keys $env(VIEW_CORNER_LIBS)]
define_corners {*}$corners
dict for {corner libs} $env(VIEW_CORNER_LIBS) {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $env(RESULTS_DIR)/$env(VIEW_STAGE).odb
foreach corner $corners {
    read_spef -corner $corner $env(VIEWS_DIR)/$env(VIEW_NAME)_$corner.spef
}

# Behind the tree the port budgets count from the register nearest the mean
# clock arrival at every corner, and the written file names it as the
# reference pin.
set clock_tree_built 1
read_sdc $env(SDC_FILE)
write_sdc -no_timestamp $env(VIEWS_DIR)/$env(VIEW_NAME)_$env(SIGNOFF_MODE).sdc
