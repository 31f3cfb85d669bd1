# Top level, revision B

source flow/top/setup.tcl
source flow/eco/eco.tcl
set start_dir $stage_dir
set stage_dir $::env(ECO_DIR)
file mkdir $stage_dir/reports

# Time the lanes by their revision B views
set lane_views $::env(LANE_VIEWS)
set partition_corner_libs [dict create \
  SS [list $lane_views/gemlik_lane_ss.lib build/voxel/views/gemlik_voxel_ss.lib] \
  FF [list $lane_views/gemlik_lane_ff.lib build/voxel/views/gemlik_voxel_ff.lib]]

# Stop on a changed lane abstract
# The top's database holds revision A's lane abstract, which stands only while the
# metal-only change leaves the lane's pins and blockages as they were.
proc lef_body {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*#}]
  close $channel
  return $lines
}
if {[lef_body $lane_views/gemlik_lane.lef] ne [lef_body build/lane/views/gemlik_lane.lef]} {
  error "eco: $lane_views/gemlik_lane.lef differs from revision A's lane abstract"
}
puts "eco: the lane abstract of revision B equals revision A's"

# Load revision A, timed against its built tree
read_kit_corners $netlist $partition_corner_libs
read_db $start_dir/final.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
set start_cells [eco_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Find the response and write registers of the AHB subordinate
set registers [eco_registers {^u_ahb_regs\.(ahb_hresp|ahb_hreadyout|data_write)$}]
foreach name {ahb_hresp ahb_hreadyout data_write} {
  if {![dict exists $registers u_ahb_regs.$name]} {
    error "eco: register u_ahb_regs.$name not found"
  }
}
set flops [list hresp [dict get $registers u_ahb_regs.ahb_hresp] \
  hreadyout [dict get $registers u_ahb_regs.ahb_hreadyout] data_write [dict get $registers u_ahb_regs.data_write]]

# Key a gate's inputs by what stands behind them, through buffers and inverters
# A key is an input port or a register of flops, with ! for the complement. The
# flops hold their value inverted on QN.
proc gate_inputs {inst flops} {
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set key [eco_port $net]
    if {$key eq ""} {
      lassign [eco_root $net] root inverted
      set key [$root getName]
      foreach {name flop} $flops {
        if {$root eq [[$flop findITerm QN] getNet]} {
          set key [expr {$inverted ? "" : "!"}]$name
        }
      }
    }
    dict lappend inputs $key [list [[$iterm getMTerm] getName] $net]
  }
  return $inputs
}

# Give the pin and net of the single input with a key
proc gate_input {inst inputs key} {
  if {![dict exists $inputs $key] || [llength [dict get $inputs $key]] != 1} {
    error "eco: [$inst getName] has no single input from $key, it reads [dict keys $inputs]"
  }
  return [lindex [dict get $inputs $key] 0]
}

# Give the gate that drives a register's D through buffers, of one of some masters
# Hold repair can put a buffer between them.
proc d_gate {flop masters} {
  set driver [net_driver [[$flop findITerm D] getNet]]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![regexp "^($masters)" [[[$driver getInst] getMaster] getName]]} {
    error "eco: [$flop getName]/D is not driven by $masters"
  }
  return [$driver getInst]
}

# HREADYOUT takes NAND2(hresetn, not_ready), not_ready being its next value low
set ready_gate [d_gate [dict get $flops hreadyout] NAND2]
set ready_inputs [gate_inputs $ready_gate $flops]
gate_input $ready_gate $ready_inputs hresetn
set keys [lsearch -all -inline -not -exact [dict keys $ready_inputs] hresetn]
if {[llength $keys] != 1} {
  error "eco: [$ready_gate getName] reads [dict keys $ready_inputs]"
}
lassign [gate_input $ready_gate $ready_inputs [lindex $keys 0]] not_ready_pin not_ready

# HRESP takes AND3(hresp, !hreadyout, hresetn), the second cycle of an ERROR
set resp_gate [d_gate [dict get $flops hresp] AND3]
set resp_inputs [gate_inputs $resp_gate $flops]
gate_input $resp_gate $resp_inputs hresetn
lassign [gate_input $resp_gate $resp_inputs hresp] hresp_pin hresp
lassign [gate_input $resp_gate $resp_inputs !hreadyout] busy_pin busy

# data_write takes AO32(hresetn, !ahb_hready, data_write; hresetn, valid_write)
set write_gate [d_gate [dict get $flops data_write] AO32]
if {[eco_port [[$write_gate findITerm B1] getNet]] ne "hresetn"} {
  error "eco: [$write_gate getName]/B1 does not read hresetn"
}
set valid_write [[$write_gate findITerm B2] getNet]

# valid_write is AND5(hsel, hready, htrans[1], hwrite, mapped), mapped being an inverted OR
# Repair can put a buffer between them.
set valid_gate [net_driver $valid_write]
while {$valid_gate ne "" && [regexp {^(BUF|HB)} [[[$valid_gate getInst] getMaster] getName]]} {
  set valid_gate [net_driver [[[$valid_gate getInst] findITerm A] getNet]]
}
if {$valid_gate eq "" || ![string match AND5* [[[$valid_gate getInst] getMaster] getName]]} {
  error "eco: [$valid_write getName] is not driven by an AND5"
}
set valid_gate [$valid_gate getInst]
set valid_inputs [gate_inputs $valid_gate $flops]
foreach port {ahb_hsel ahb_hready {ahb_htrans[1]} ahb_hwrite} {
  set bus($port) [lindex [gate_input $valid_gate $valid_inputs $port] 1]
}
set keys [lsearch -all -inline -not -regexp [dict keys $valid_inputs] {^ahb_}]
if {[llength $keys] != 1} {
  error "eco: [$valid_gate getName] reads [dict keys $valid_inputs]"
}
lassign [eco_root [lindex [gate_input $valid_gate $valid_inputs [lindex $keys 0]] 1]] unmapped inverted
if {!$inverted} {
  error "eco: the mapped input of [$valid_gate getName] is not inverted"
}

# Take hreadyout itself from an inverter behind the flop's QN
set ready_qn [[[dict get $flops hreadyout] findITerm QN] getNet]
set ready [lindex [eco_inverses $ready_qn] 0]
if {$ready eq ""} {
  error "eco: no inverter follows [$ready_qn getName]"
}
puts "eco: rewiring [$ready_gate getName]/$not_ready_pin, [$resp_gate getName]/$hresp_pin $busy_pin and\
  [$write_gate getName]/B2; unmapped is [$unmapped getName], hreadyout [$ready getName]"

# Take the address bits of the word decode behind their input buffers
# Every input port drives a buffer alone, which sign-off checks.
set block [ord::get_db_block]
foreach bit {2 3 4 5} {
  set bterm [$block findBTerm "ahb_haddr\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "eco: no port ahb_haddr\[$bit\]"
  }
  set address($bit) ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set address($bit) [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  if {$address($bit) eq ""} {
    error "eco: port ahb_haddr\[$bit\] has no input buffer"
  }
}

# Give the output of a buffer that a net drives, or the net itself
# The unmapped decode is a small gate whose loads sit behind a repair buffer, and
# the spare NAND2 that read it straight away took its edge to 0.36 ns at SS, over
# the 0.32 ns limit. The buffer's output carries the same value.
proc eco_buffered {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Take the spares near the response registers
# The change needs three inverters, three NOR2, two NAND3 and two AO22, more than
# a cluster holds, so the nearest cluster gives the error decode and the next one
# the word 15 decode and the HRESP multiplexer.
set point [eco_centre [list {*}[dict values $flops] $ready_gate $resp_gate $write_gate]]
set suffix _ASAP7_75t_R
lassign [eco_take_cluster [lmap master {NAND3x1 NAND2x1 NOR3x1 INVx2 OAI22x1 AO22x1 INVx2 NOR2x1 NOR2x1} {
  set master $master$suffix
}] $point] transfer_nand unmapped_nand low_nor valid_inverter error_oai ready_ao read_only_inverter \
  write_nor read_only_nor
lassign [eco_take_cluster [lmap master {NAND3x1 INVx2 NOR2x1 AO22x1} {set master $master$suffix}] $point] \
  upper_nand top_inverter top_nor resp_ao

# Decode the read-only words 0, 2 and 15
# Words 0 and 2 have haddr[5], [4] and [2] low, word 15 has haddr[5:2] high.
eco_connect $low_nor A $address(5)
eco_connect $low_nor B $address(4)
eco_connect $low_nor C $address(2)
set low_words [eco_output $low_nor revb_low_words]
eco_connect $upper_nand A $address(4)
eco_connect $upper_nand B $address(3)
eco_connect $upper_nand C $address(2)
set upper_set_n [eco_output $upper_nand revb_upper_set_n]
eco_connect $top_inverter A $address(5)
set address5_n [eco_output $top_inverter revb_address5_n]
eco_connect $top_nor A $upper_set_n
eco_connect $top_nor B $address5_n
set top_word [eco_output $top_nor revb_top_word]
eco_connect $read_only_nor A $low_words
eco_connect $read_only_nor B $top_word
set read_only_n [eco_output $read_only_nor revb_read_only_n]
eco_connect $read_only_inverter A $read_only_n
set read_only [eco_output $read_only_inverter revb_read_only]

# Decode a write transfer to an unmapped or a read-only word
# write_error = hsel & hready & htrans[1] & hwrite & (!mapped | read_only)
eco_connect $transfer_nand A $bus(ahb_hsel)
eco_connect $transfer_nand B $bus(ahb_hready)
eco_connect $transfer_nand C $bus(ahb_htrans\[1\])
set transfer_n [eco_output $transfer_nand revb_transfer_n]
eco_connect $unmapped_nand A $bus(ahb_hwrite)
eco_connect $unmapped_nand B [eco_buffered $unmapped]
set unmapped_write_n [eco_output $unmapped_nand revb_unmapped_write_n]
eco_connect $valid_inverter A $valid_write
set valid_write_n [eco_output $valid_inverter revb_valid_write_n]
eco_connect $error_oai A1 $transfer_n
eco_connect $error_oai A2 $unmapped_write_n
eco_connect $error_oai B1 $valid_write_n
eco_connect $error_oai B2 $read_only_n
set write_error [eco_output $error_oai revb_write_error]

# Keep data_write low on an erroneous write
eco_connect $write_nor A $valid_write_n
eco_connect $write_nor B $read_only
eco_connect $write_gate B2 [eco_output $write_nor revb_write_taken]

# Insert the wait state of an ERROR while HREADYOUT is high
eco_connect $ready_ao A1 $not_ready
eco_connect $ready_ao A2 $not_ready
eco_connect $ready_ao B1 $ready
eco_connect $ready_ao B2 $write_error
eco_connect $ready_gate $not_ready_pin [eco_output $ready_ao revb_not_ready]

# Raise HRESP for both cycles of an ERROR
# The AND3 keeps hresetn and reads the multiplexer on both other pins.
eco_connect $resp_ao A1 $ready
eco_connect $resp_ao A2 $write_error
eco_connect $resp_ao B1 $busy
eco_connect $resp_ao B2 $hresp
set resp_next [eco_output $resp_ao revb_resp_next]
eco_connect $resp_gate $hresp_pin $resp_next
eco_connect $resp_gate $busy_pin $resp_next

# Route the edit and check that no base cell moved
lassign [split $signal_layers -] bottom_layer top_layer
set drc_count [eco_route $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt]
filler_placement FILLER*
eco_check_cells $start_cells
eco_save $stage_dir $drc_count

# Time the changed registers
set changed_nets [get_nets {revb_not_ready revb_resp_next revb_write_taken}]
report_checks -path_delay max -through $changed_nets -group_path_count 3 -format end
report_checks -path_delay min -through $changed_nets -group_path_count 3 -format end
report_checks -path_delay max -through $changed_nets -fields {slew capacitance fanout} -digits 1
