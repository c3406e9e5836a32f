read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no spare cell $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# FAULTS
# An input without a net can't be judged. An inverter on a logic net and a NAND2 that drives a
# buffer of its own group are used, and so is the buffer.
[[spare spare_0_nand0] findITerm A] disconnect
puts "case: spare_0_nand0/A has no net"

set logic_net [[[spare spare_0_flop1] findITerm SI] getNet]
[[spare spare_1_inverter0] findITerm A] disconnect
[[spare spare_1_inverter0] findITerm A] connect $logic_net
puts "case: spare_1_inverter0/A is on [$logic_net getName]"

set net [odb::dbNet_create $block spare_case_net]
[[spare spare_2_nand1] findITerm Y] connect $net
[[spare spare_2_buffer0] findITerm A] disconnect
[[spare spare_2_buffer0] findITerm A] connect $net
puts "case: spare_2_nand1/Y drives spare_2_buffer0/A"

# A flop with D on a logic net is used, and so is one whose output feeds an inverter beside the chain.
[[spare spare_3_flop0] findITerm D] disconnect
[[spare spare_3_flop0] findITerm D] connect $logic_net
puts "case: spare_3_flop0/D is on [$logic_net getName]"

set chain_net [[[spare spare_4_flop0] findITerm QN] getNet]
[[spare spare_4_inverter0] findITerm A] disconnect
[[spare spare_4_inverter0] findITerm A] connect $chain_net
puts "case: spare_4_flop0/QN also drives spare_4_inverter0/A"

write_db $::env(CASE_OUT)

# NO SPARES
# Every spare cell is removed from a second copy.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy [spare [$inst getName]]
    }
}
puts "case: no spare cell in the second copy"
write_db $::env(CASE_EMPTY)
