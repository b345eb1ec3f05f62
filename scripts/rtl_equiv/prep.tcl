lassign $argv rtl_dir netlist scratch top
if {$top eq ""} {set top lca}
set overrides {}
foreach setting [lrange $argv 4 end] {lappend overrides -G $setting}
set here [file dirname [file normalize [info script]]]
file mkdir $scratch

proc select_list {args} {
  global scratch
  yosys select -write $scratch/select.txt {*}$args
  set handle [open $scratch/select.txt]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {lappend names [string range $line [expr {[string first / $line] + 1}] end]}
  }
  close $handle
  return $names
}

proc select_count {args} {
  return [llength [select_list {*}$args]]
}

# READ
# The bank wrapper, the ring and the reset synchronizer are the same in both releases and hold
# the macro, the ring clock and the asynchronous reset, so they stay black boxes.
yosys read_verilog -lib $here/cells.v
yosys read_slang --top $top {*}$overrides --ignore-assertions \
  --blackboxed-module lca_sram --blackboxed-module lca_ring \
  --blackboxed-module lca_rst_sync --blackboxed-module lca_icg \
  {*}[lsort [glob $rtl_dir/*.sv]]
yosys hierarchy -check -top $top
yosys proc
yosys opt_clean
yosys memory
yosys opt_clean
yosys cd $top

# FUNCTION MODE
# A unit that gained scan_en in 2.1 loses the port here, so both releases show the same ports.
foreach port {scan_en test_mode} {
  if {[select_count w:$port] == 1} {
    yosys delete -port $port
    yosys connect -set $port 1'b0
  }
}

# CLOCK GATES
# Every gated clock net must load flop clock pins only, otherwise the enable rewrite below
# would not describe it.
yosys splitnets t:lca_icg %co:+\[gated_clk\] w:* %i
set all_flops [select_count t:\$dff]
set free_flops [select_count w:clk %co:+\[CLK\] t:\$dff %i]
set gates [select_list t:lca_icg]
set index 0
set gated {}
foreach path $gates {
  set gate icg_$index
  incr index
  yosys rename $path $gate
  set loads [select_list $gate %co:+\[gated_clk\] w:* %i %co c:* %i $gate %d]
  set flops [select_list $gate %co:+\[gated_clk\] w:* %i %co:+\[CLK\] t:\$dff %i]
  if {[llength $flops] == 0 || [lsort $loads] ne [lsort $flops]} {
    error "gate $path drives more than flop clocks: $loads"
  }
  lappend gated $gate $flops
}
set gated_flops [expr {[llength [concat {*}[dict values $gated]]]}]
if {$free_flops + $gated_flops != $all_flops} {
  error "flop count $all_flops is not $free_flops on clk plus $gated_flops gated"
}
yosys select -assert-none t:\$ff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe \
  t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$mem_v2

# A flop behind lca_icg(clk, en, te) becomes a flop on clk with clock enable en | te.
yosys techmap -map $here/icg_enable.v t:lca_icg
dict for {gate flops} $gated {
  foreach flop $flops {
    yosys chtype -set \$dffe $flop
    yosys setparam -set EN_POLARITY 1 $flop
    yosys connect -port $flop EN $gate.clock_enable
  }
}
yosys opt_clean
yosys select -assert-count $all_flops w:clk %co:+\[CLK\] t:\$dff t:\$dffe %u %i
puts "CLOCK GATES [llength $gates] gates, $gated_flops of $all_flops flop cells rewritten"

# BLACK BOXES
yosys expose -evert t:lca_sram t:lca_ring t:lca_rst_sync
yosys opt_clean
yosys select -assert-none c:* t:\$* %d
yosys check -assert
yosys cd
yosys delete =A:blackbox
yosys stat
yosys write_rtlil $netlist
