# Bad input for the chain check: chain 0's scan_out gate moved onto the
# configuration reset synchronizer's first stage, so that a chain ends there.

source flow/util.tcl
source flow/chain_check.tcl

read_physical
read_db $run(out)/3_2_chains.odb

set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set first_stage [find_register {u_cfg_reset.synchronizer[0]}]
if {$gate eq "NULL" || $first_stage eq ""} {
    fail "no scan_out gate or synchronizer to break"
}
set input [$gate findITerm A]
$input disconnect
$input connect [[$first_stage findITerm QN] getNet]

trace_chains
puts "chain check passed"
