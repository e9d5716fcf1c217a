# Release 2.3: CTRL.single_layer and STATUS bit 16 taken from the busy
# users, as a metal-only change on the release 2.2 layout. Every cell that
# the change uses is a spare of release 2.2; no cell is added, removed,
# moved or resized, and fill stays. Only the nets whose pins change are
# routed again, on the layers that the settings give (M1 to M7).

source flow/common.tcl
read_platform
read_db $::env(START_DIR)/8_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# The register bit: a spare flop of a register-block cluster, clocked by
# the register block's write gate and on its scan chain
set flop spare_c02_dff0

# Its data logic and read-back, from the same cluster
set value_inv spare_c02_inv0
set load_mux spare_c02_ao0
set reset_and spare_c02_ao1
set read_select spare_c02_nor0
set read_or spare_c02_ao2

# The gate at use, from the estimator's cluster nearest its shape stage
set limit_0_gate spare_c03_nand0
set limit_1_gate spare_c03_ao0

# STATUS bit 16 as the OR of the busy users: the AND of the 16 busy-user
# registers' complements, from the cluster beside them. Four NAND2 and, with
# a pair taken to the low tie, two AOI22 and two OAI22 make the first level
# of NAND2s, the NOR2s the second, and AO22s with a pair taken to the low
# tie the AND2s of the last two.
set busy_nand [list spare_c27_nand0 spare_c27_nand1 spare_c27_nand2 spare_c27_nand3 \
  spare_c27_aoi0 spare_c27_aoi1 spare_c27_oai0 spare_c27_oai1]
set busy_nor [list spare_c27_nor0 spare_c27_nor1 spare_c27_nor2 spare_c27_nor3]
set busy_and [list spare_c27_ao0 spare_c27_ao1 spare_c27_ao2]

# Connection points in the release 2.2 layout, each with the pin that
# shows what it is. The reset and write-select terms are the inputs of the
# data logic of CTRL.carrier[1], downstream of their hold repair; the data
# bit is write data bit 4 as it reaches MODE(0).max_rank[0].
set carrier_logic _123026_
set points [dict create \
  reset_n     [list net1723   $carrier_logic/A1] \
  select      [list _054055_  $carrier_logic/B2] \
  select_n    [list _054056_  $carrier_logic/A2] \
  data_4      [list _032708_  _135896_/B3] \
  not_ctrl_a  [list _055031_  _135103_/B2] \
  not_ctrl_b  [list _031834_  _135103_/B3] \
  read_4      [list _089506_  u_regs.s_axi_rdata\[4\]\$_DFFE_PP_/D] \
  limit_0_n   [list _089367_  _154284_/A] \
  limit_1     [list net6497   u_est.u_shape.max_rank\[1\]\$_DFFE_PP_/D] \
  scorer_busy [list _006950_  _122666_/A] \
]

# The status register's data gate, NOR(~busy, reset): its input A leaves
# the scheduler's bank-busy register for the AND of the busy users'
# complements
set status_gate _122666_
set status_flop u_counters.status\[16\]\$_SDFF_PP0_

proc fail {text} {
  error "single layer eco: $text"
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc iterm_of {path} {
  set split [string last / $path]
  set inst [inst_of [string range $path 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $path"
  }
  return $iterm
}

# Each point must be the net on its witness pin, or the start layout is
# not release 2.2's
set nets [dict create]
dict for {name point} $points {
  lassign $point net_name witness
  set net [[iterm_of $witness] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    fail "$name: $witness is not on $net_name"
  }
  dict set nets $name $net
  puts "single layer eco: $name is $net_name, on $witness"
}

# The status gate must drive the status register's data input, and each
# busy user's complement leaves its register's QN
if {[[[iterm_of $status_gate/Y] getNet] getName] ne [[[iterm_of $status_flop/D] getNet] getName]} {
  fail "$status_gate does not drive $status_flop/D"
}
set busy_n {}
for {set user 0} {$user < 16} {incr user} {
  set net [[iterm_of u_sched.busy_users\[$user\]\$_SDFF_PP0_/QN] getNet]
  if {$net eq "NULL"} {
    fail "busy user $user drives nothing"
  }
  lappend busy_n $net
}

# The used spares must still be spares: inputs on their cluster's tie nets
# and outputs open
set used [list $flop $value_inv $load_mux $reset_and $read_select $read_or $limit_0_gate $limit_1_gate \
  {*}$busy_nand {*}$busy_nor {*}$busy_and]
foreach name $used {
  regexp {^(spare_c[0-9]+)_} $name -> cluster
  foreach iterm [[inst_of $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      if {$name ne $flop && $net ne "NULL"} {
        fail "$name/$pin already drives [$net getName]"
      }
    } elseif {$pin in {D} || $name ne $flop} {
      if {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
        fail "$name/$pin is not tied"
      }
    }
  }
}

# The changed nets: each gets its wires removed and is routed again
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "can't create net $name"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Move a pin from its net to another. A spare's tie net is kept from
# repair like the spare, and kept again afterwards.
set kept {}
proc connect {path net} {
  set iterm [iterm_of $path]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::kept $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Spares are kept from repair; the change may rewire them, and they are
# kept again once wired
foreach name $used {
  [inst_of $name] setDoNotTouch 0
}
foreach name {u_est.u_shape.max_rank\[0\]$_DFFE_PP_ u_est.u_shape.max_rank\[1\]$_DFFE_PP_ u_regs.s_axi_rdata\[4\]$_DFFE_PP_} {
  if {[[inst_of $name] isDoNotTouch]} {
    fail "$name is kept from changes"
  }
}

global_route -start_incremental

# The register holds single_layer and gives its complement on QN, which
# also feeds the next flop's scan input. Its data is
#   reset_n & (select ? data_4 : single_layer)
set q_n [[iterm_of $flop/QN] getNet]
set value [new_net u_regs.single_layer]
set next [new_net u_regs.single_layer_next]
set load [new_net u_regs.single_layer_load]
connect $value_inv/A $q_n
connect $value_inv/Y $value
connect $load_mux/A1 [dict get $nets select]
connect $load_mux/A2 [dict get $nets data_4]
connect $load_mux/B1 [dict get $nets select_n]
connect $load_mux/B2 $value
connect $load_mux/Y $next
# AO22 with its two pairs on the same inputs is a 2-input AND
connect $reset_and/A1 [dict get $nets reset_n]
connect $reset_and/A2 $next
connect $reset_and/B1 [dict get $nets reset_n]
connect $reset_and/B2 $next
connect $reset_and/Y $load
connect $flop/D $load

# Read-back: bit 4 of the read data gains single_layer under the CTRL read
# decode, the NOR of the two terms that block carrier's read-back. Input B2
# stays on the tie-high net: read_4 | (ctrl & single_layer).
set ctrl [new_net u_regs.ctrl_read]
set read [new_net u_regs.read_value_4]
connect $read_select/A [dict get $nets not_ctrl_a]
connect $read_select/B [dict get $nets not_ctrl_b]
connect $read_select/Y $ctrl
connect $read_or/A1 $ctrl
connect $read_or/A2 $value
connect $read_or/B1 [dict get $nets read_4]
connect $read_or/Y $read
connect u_regs.s_axi_rdata\[4\]\$_DFFE_PP_/D $read

# The estimator's captured limit, on the one 2-bit selection by the sop's
# user: limit[0] | single_layer = NAND(~limit[0], QN), and
# limit[1] & ~single_layer = AND(limit[1], QN).
set limit_0 [new_net u_est.u_shape.limit_0]
set limit_1 [new_net u_est.u_shape.limit_1]
connect $limit_0_gate/A [dict get $nets limit_0_n]
connect $limit_0_gate/B $q_n
connect $limit_0_gate/Y $limit_0
connect u_est.u_shape.max_rank\[0\]\$_DFFE_PP_/D $limit_0
connect $limit_1_gate/A1 [dict get $nets limit_1]
connect $limit_1_gate/A2 $q_n
connect $limit_1_gate/B1 [dict get $nets limit_1]
connect $limit_1_gate/B2 $q_n
connect $limit_1_gate/Y $limit_1
connect u_est.u_shape.max_rank\[1\]\$_DFFE_PP_/D $limit_1

# STATUS bit 16: the AND of the 16 complements, in a tree of 2-input
# gates, then NOR(~any, reset) at the status register. An AOI22 or OAI22 is
# a NAND2 with one input of each unused term on the low tie, an AO22 an
# AND2 with its second term's B1 on it.
set tie_lo [[ord::get_db_block] findNet spare_c27_lo]
set level {}
foreach gate $busy_nand {a b} $busy_n {
  set out [new_net u_sched.busy_or_[llength $level]]
  switch -glob $gate {
    *nand* {
      connect $gate/A $a
      connect $gate/B $b
    }
    *aoi* {
      connect $gate/A1 $a
      connect $gate/A2 $b
      connect $gate/B1 $tie_lo
    }
    *oai* {
      connect $gate/A1 $a
      connect $gate/A2 $tie_lo
      connect $gate/B1 $b
      connect $gate/B2 $tie_lo
    }
  }
  connect $gate/Y $out
  lappend level $out
}
set next_level {}
foreach gate $busy_nor {a b} $level {
  set out [new_net u_sched.busy_none_[llength $next_level]]
  connect $gate/A $a
  connect $gate/B $b
  connect $gate/Y $out
  lappend next_level $out
}
set level $next_level
foreach gate $busy_and name {u_sched.busy_none_lo u_sched.busy_none_hi u_sched.busy_none} {
  set out [new_net $name]
  lassign $level a b
  set level [lrange $level 2 end]
  connect $gate/A1 $a
  connect $gate/A2 $b
  connect $gate/B1 $tie_lo
  connect $gate/Y $out
  lappend level $out
}
connect $status_gate/A [lindex $level 0]

foreach name $used {
  [inst_of $name] setDoNotTouch 1
}
foreach net [lsort -unique $kept] {
  $net setDoNotTouch 1
}

# The inverter that drove limit[0] now drives nothing, and the bank-busy
# register only its scan successor
set dropped [[iterm_of _154284_/Y] getNet]
if {[llength [$dropped getITerms]] != 1} {
  fail "[$dropped getName] still has loads"
}
foreach iterm [[dict get $nets scorer_busy] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    fail "[[dict get $nets scorer_busy] getName] still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# Route the changed nets again, and only them. The router moves wires of
# other nets to make way, so every other net is held as a special net for
# the route, which the router leaves as it stands, and let go after it.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "single layer eco: [llength $used] spares used, [dict size $changed] nets to route again, [llength $held] held: [lsort [dict keys $changed]]"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/8_final_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(METAL_ECO_BOTTOM_LAYER) -top_routing_layer $::env(METAL_ECO_TOP_LAYER)
foreach net $held {
  $net clearSpecial
}

# With every net let go, the rules hold on all the wiring: no marker, no
# open. The cells, fill and grid stand.
detailed_route -check_only -output_drc $::env(BUILD_DIR)/8_final_drc.rpt
set file [open $::env(BUILD_DIR)/8_final_drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {!$markers && [string trim $text] ne ""} {
  fail "8_final_drc.rpt holds lines that are no markers"
}
if {$markers} {
  fail "$markers router markers left"
}
check_placement -verbose
check_supplies
puts "single layer eco: no router markers left"

save_stage 8_final

# The spares in use, for the spare list
set file [open $::env(BUILD_DIR)/spares_used.txt w]
foreach {name use} [list $flop "holds u_regs.single_layer, QN its complement" \
    $value_inv "drives u_regs.single_layer" $load_mux "drives u_regs.single_layer_next" \
    $reset_and "drives u_regs.single_layer_load" $read_select "drives u_regs.ctrl_read" \
    $read_or "drives u_regs.read_value_4" $limit_0_gate "drives u_est.u_shape.limit_0" \
    $limit_1_gate "drives u_est.u_shape.limit_1"] {
  puts $file "# used $name [[[inst_of $name] getMaster] getName] $use"
}
foreach name [list {*}$busy_nand {*}$busy_nor {*}$busy_and] {
  set out [[iterm_of $name/Y] getNet]
  puts $file "# used $name [[[inst_of $name] getMaster] getName] drives [$out getName]"
}
close $file
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] $::env(BUILD_DIR)/8_final.v
