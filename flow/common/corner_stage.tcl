# CORNER-SPACING REPAIR STAGE (flow/common/corner_fix.tcl)
# CORNER_FROM is the routed database, CORNER_TO the one written. Without CORNER_ROUND the script runs
# the rounds, each in an OpenROAD session of its own with the same threads, until one keeps every
# patch, at most seven (a reference, one for each of the four choices, and a confirmation).
source flow/common/stage.tcl
source flow/common/corner_fix.tcl

set from $::env(CORNER_FROM)
set to $::env(CORNER_TO)
set dir $build/corner_fix
set corner_fix_rounds 7

if {![info exists ::env(CORNER_ROUND)]} {
    file delete -force $dir
    file mkdir $dir
    set threads [ord::thread_count]
    for {set round 1} {$round <= $corner_fix_rounds} {incr round} {
        set ::env(CORNER_ROUND) $round
        exec openroad -no_init -threads $threads -exit flow/common/corner_stage.tcl \
            > $dir/round_$round.log 2>@1
        set status [string trim [corner_fix_read $dir/status_$round.txt]]
        puts "corner_fix: round $round $status"
        if {$status eq "done"} break
    }
    if {$status ne "done"} {
        error "corner_fix: no round of $corner_fix_rounds kept every patch"
    }
    if {![file exists $dir/saved_$round.txt]} {
        error "corner_fix: the last round wrote no database"
    }
    puts [corner_fix_read $dir/result.txt]
    exit
}

set round $::env(CORNER_ROUND)
read_db $build/$from.odb
set status [corner_fix_round $from $to $dir $round]
if {$status eq "done"} {
    stage_save $to
    if {![file exists $dir/result.txt]} {
        corner_fix_write $dir/result.txt "0 patches\n"
    }
    corner_fix_write $dir/saved_$round.txt "$to\n"
}
corner_fix_write $dir/status_$round.txt "$status\n"
