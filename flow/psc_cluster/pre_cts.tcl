# Before the clock tree.
# 1. The forwarded clock leaves the control clock net. The flow buffered the axil_clk port, and the tree builder
#    skips a clock net that already holds a buffer (CTS-0105), which left the control clock gate driving every
#    control register unbuffered. post_cts.tcl hangs the port buffer on a control clock leaf, so the forwarded
#    clock also comes out close to the control registers' own arrival.
# 2. The tree is routed on M5, whose resistance replaces the platform's 51 ohm/um in the clock estimate.
# 3. Outputs that the flow left unbuffered (the scan outputs, tied low until stitching) get a buffer each, which
#    the tree step's legalization places.
source [file dirname [info script]]/../port_buffers.tcl
psc_buffer_outputs BUFx2_ASAP7_75t_R

set ::psc_macro_clocks {}
set block [ord::get_db_block]
set port_net [[$block findBTerm axil_clk] getNet]
set port_buffer NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer == "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 924 "axil_clk is not driven by a port buffer"
}
set input [$port_buffer findITerm A]
set clock_net [$input getNet]
lappend ::psc_macro_clocks [list [$port_buffer getName] A [$clock_net getName]]
$input disconnect
utl::info FLW 925 "[$port_buffer getName] taken off [$clock_net getName] before the tree"

set_wire_rc -clock -layer M5

# 4. With a trunk (PSC_CLOCK_TRUNK = 1) the tiles' clock pins leave the clock net, so that the tree builder clocks the
#    top's registers alone; clock_balance.tcl hangs them on the trunk after the tree (clock_trunk.tcl).
if {[info exists ::env(PSC_CLOCK_TRUNK)] && $::env(PSC_CLOCK_TRUNK)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "psc_tile"} {
      set iterm [$inst findITerm clk]
      utl::info FLW 984 "[$inst getName]/clk taken off [[$iterm getNet] getName] for the trunk"
      $iterm disconnect
    }
  }
}
