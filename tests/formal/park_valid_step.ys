# One step of lane 2 and the scheduler from any common state, design against mutant
script read.ys
proc
flatten -nocleanup
memory
opt_clean

# clock gates to enables, then enables to muxes
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$mem* t:$memrd* t:$memwr*
check -assert
dffunmap

# Every flop becomes a shared input and a compared output, so the miter covers one step from any state
splitnets -driver
expose -evert-dff park_valid_scope/t:$dff park_valid_scope_mutant/t:$dff
opt_clean
check -assert
select -assert-none park_valid_scope/t:$dff* park_valid_scope_mutant/t:$dff* park_valid_scope/t:$ff park_valid_scope_mutant/t:$ff

# miter to an AIG for the prover
miter -equiv -flatten park_valid_scope park_valid_scope_mutant miter
hierarchy -top miter
opt -fast
techmap
opt -fast
aigmap
opt_clean

# Process translation and the shift maps leave don't-care values on branches that an if or case chain never
# takes or on indexes out of range. Both copies get 0 for them alike, which the AIG writer needs.
setundef -zero
write_aiger -zinit -map miter.map miter.aig
