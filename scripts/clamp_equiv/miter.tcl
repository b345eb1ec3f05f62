lassign $argv reference implementation scratch
set here [file dirname [file normalize [info script]]]

# READ
# Both releases name the unit lca_input, so a copy of release 3.0's is renamed.
set source [open $reference/lca_input.sv]
set text [read $source]
close $source
if {[regsub {\mmodule lca_input\M} $text {module lca_input_released} text] != 1} {
  error "no module lca_input in $reference/lca_input.sv"
}
set copy [open $scratch/lca_input_released.sv w]
puts -nonewline $copy $text
close $copy
yosys read_slang \
  $scratch/lca_input_released.sv $implementation/lca_input.sv $here/miter.sv
yosys proc
yosys memory
yosys setattr -mod -unset top
yosys flatten
yosys opt_clean

# REGISTERS AS OUTPUTS
# Every register but the broadcast sample becomes an output of its side, so the miter compares
# each of them, and the sample is compared at its mapped output.
foreach side {clamp_reference clamp_implementation} {
  yosys expose -dff $side/w:u_stage.* $side/w:u_stage.bc_sample %d
}
yosys miter -equiv -flatten -make_assert -ignore_gold_x clamp_reference clamp_implementation clamp_miter
yosys hierarchy -top clamp_miter
yosys opt -fast
yosys stat

# PROOF
# Induction over one step: from any state where the two sides agree, the next state agrees.
yosys tee -o $scratch/proof.txt sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 10 clamp_miter
