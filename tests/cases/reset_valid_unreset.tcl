read_db $::env(CASE_DB)
set block [ord::get_db_block]

# FLOP BEHIND OUT_VALID
set net [[$block findBTerm out_valid] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "out_valid has no driver on net [$net getName]"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} break
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        error "out_valid is driven by [$driver getName], which is no flop or buffer"
    }
    set net [[$driver findITerm A] getNet]
}

# FAULT
# The flop's D pin moves to its own QN, so it keeps toggling its power-up X and never sees the reset.
[$driver findITerm D] disconnect
[$driver findITerm D] connect [[$driver findITerm QN] getNet]
puts "case: [$driver getName] behind out_valid has D tied to its own QN"

write_db $::env(CASE_OUT)
