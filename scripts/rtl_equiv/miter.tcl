lassign $argv reference implementation aiger top
if {$top eq ""} {set top lca}

yosys read_rtlil $reference
yosys rename $top reference
yosys read_rtlil $implementation
yosys rename $top implementation

# MITER
yosys miter -equiv -flatten reference implementation miter
yosys hierarchy -top miter
yosys opt_clean
yosys select -assert-count 1 miter/o:*

# AIGER
# Every x constant becomes its own free input on each cycle, so a reachable x fails the check
# instead of being matched by a lucky constant. Every flop of both copies starts at zero.
yosys techmap
yosys setundef -anyseq
yosys delete t:\$anyseq
yosys setundef -undriven -expose
yosys setundef -zero -init
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $aiger
