read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                    lappend further [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    error "no scan flop follows net [$net getName]"
}

# FAULT
# Chain 1 skips its 1000th flop, whose successor takes its SI from the net before it.
set net [[$block findBTerm "scan_in\[1\]"] getNet]
for {set position 1} {$position < 1000} {incr position} {
    set net [[[next_flop $net] findITerm QN] getNet]
}
set skipped [next_flop $net]
set feed [[$skipped findITerm SI] getNet]
set after [next_flop [[$skipped findITerm QN] getNet]]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $feed
puts "case: chain 1 skips [$skipped getName], [$after getName] takes its SI from [$feed getName]"

write_db $::env(CASE_OUT)
