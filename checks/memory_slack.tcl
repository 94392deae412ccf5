# Memory path slack

set_thread_count $::env(THREADS)
set stage $::env(MEMORY_STAGE)
set corner $::env(MEMORY_CORNER)
puts "memory slack: $::env(DESIGN) $stage at $corner"

# Read the layout and this corner's cells and macros
read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read the extracted wires, or estimate them on a stage that has none
# Sign-off reads the wires ahead of the constraints, so that the port budgets are taken on them.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    puts "memory slack: wires from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "memory slack: wires estimated from the placement"
}

# Read the constraints against the built tree, where there is one
# The corner's role is named as sign-off names it, so that the constraints scale the memories for this corner
# alone and not for both at once.
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
source flow/read_constraints.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Find the memories
set memories {}
foreach master $::env(MEMORY_MASTERS) {
    lappend memories {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $memories]} {
    puts "FAIL memory slack: no instance of $::env(MEMORY_MASTERS) in $stage"
    exit 1
}
puts "memory slack: [llength $memories] memories"

# Find the worst path that starts or ends at a memory, as its slack in ns, start and end
proc worst_path {delay} {
    global memories
    set scale [expr {[sta::unit_scale time] / 1e-9}]
    set worst {}
    foreach side {-from -to} {
        foreach end [find_timing_paths -path_delay $delay $side $memories -group_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                continue
            }
            set slack [expr {$slack * $scale}]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    return $worst
}

# Report setup and hold
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set lines [list "corner $corner" "stage $stage"]
foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {![llength $worst]} {
        puts "FAIL memory slack: no $check path starts or ends at a memory at $corner"
        exit 1
    }
    lassign $worst slack start end
    lappend lines [format "memory_%s_slack_ns %.4f" $check $slack] "memory_${check}_path $start $end"
    puts [format "memory slack: %s %.1f ps from %s to %s" $check [expr {$slack * 1000}] $start $end]
}
set file [open $reports/memory_slack_$corner.txt w]
puts $file [join $lines \n]
close $file
puts "memory slack: done"
