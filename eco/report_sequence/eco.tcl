# ============================================================================
# eco.tcl   Report sequence number as a metal-only change
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set reports $::env(SEQ_REPORT_DIR)

set libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

read_db $::env(SEQ_START_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "report sequence: no cell $name"
  }
  return $inst
}

proc find_pin {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "report sequence: no pin $name"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Nets of release 1.5 that the change reads
# ----------------------------------------------------------------------------
# Each is taken from its driver, whose master is checked, so that a netlist
# other than release 1.5's stops the script here.
set drivers {
  first_word  _115447_/Y                                 NOR2x1_ASAP7_75t_R
  first_n     {u_quantizer.item_first$_DFF_P_/QN}        SDFHx1_ASAP7_75t_L
  no_clear    _100155_/Y                                 NOR2x1_ASAP7_75t_R
  data_n44    {u_quantizer.item_data[44]$_SDFF_PP0_/QN}  SDFHx1_ASAP7_75t_L
  data_n45    {u_quantizer.item_data[45]$_SDFF_PP0_/QN}  SDFHx1_ASAP7_75t_L
  data_n47    {u_quantizer.item_data[47]$_SDFF_PP0_/QN}  SDFHx1_ASAP7_75t_L
  value_n46   _096919_/Y                                 OR2x2_ASAP7_75t_R
  scan_from   {u_packer.discard$_SDFFE_PN0P_/QN}         SDFHx1_ASAP7_75t_L
}
set net [dict create]
foreach {role pin master} $drivers {
  set iterm [find_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] ne $master || [$iterm getNet] eq "NULL"} {
    error "report sequence: $pin is not the $master output that the change expects"
  }
  dict set net $role [$iterm getNet]
}
dict set net keep [$block findNet u_packer.keep]
dict set net scan_enable [[find_pin {u_packer.discard$_SDFFE_PN0P_/SE}] getNet]

# The inputs of the first word and the clear, checked by their drivers
foreach {pin source} {
  _115447_/B {u_quantizer.item_first$_DFF_P_}
  _100155_/A {u_reset_pipe.rst_rpt_n$_DFF_P_}
  _100155_/B {u_reset_pipe.rst_core_n[17]$_DFF_P_}
} {
  set driver_inst ""
  foreach other [[[find_pin $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver_inst [[$other getInst] getName]
    }
  }
  if {[string map {\\ {}} $driver_inst] ne $source} {
    error "report sequence: $pin is driven by $driver_inst, not $source"
  }
}

# ----------------------------------------------------------------------------
# Spares of island 21
# ----------------------------------------------------------------------------
# The count registers store the count, so each QN gives its inverse. The
# header select is the first word flag (item_word and item_first), which
# equals item_first on a word beat. Bit 46 of a word beat is 0 in release
# 1.5, so synthesis removed its data register and the count bit is merged
# into the shared value of that bit instead.
set cells {
  spare_i21_bufx4_0     {A first_word      Y seq_first_word}
  spare_i21_bufx2_0     {A first_n         Y seq_first_n}
  spare_i21_nand2x1_0   {A keep            B seq_first_word    Y seq_advance_n}
  spare_i21_nand2x1_1   {A no_clear        B no_clear          Y seq_clear}
  spare_i21_nor2x1_0    {A seq_advance_n   B seq_count_n0      Y seq_carry1}
  spare_i21_nand2x1_2   {A seq_carry1      B seq_carry1        Y seq_carry1_n}
  spare_i21_nor2x1_1    {A seq_carry1_n    B seq_count_n1      Y seq_carry2}
  spare_i21_nand2x1_3   {A seq_carry2      B seq_carry2        Y seq_carry2_n}
  spare_i21_nor2x1_2    {A seq_carry2_n    B seq_count_n2      Y seq_carry3}
  spare_i21_xnor2x2_0   {A seq_count_n0    B seq_advance_n     Y seq_toggle_n0}
  spare_i21_xnor2x2_1   {A seq_count_n1    B seq_carry1_n      Y seq_toggle_n1}
  spare_i21_xnor2x2_2   {A seq_count_n2    B seq_carry2_n      Y seq_toggle_n2}
  spare_i21_xor2x2_0    {A seq_count_n3    B seq_carry3        Y seq_toggle_n3}
  spare_i21_aoi21x1_0   {A1 seq_clear      A2 seq_clear        B seq_toggle_n0   Y seq_next0}
  spare_i21_aoi21x1_1   {A1 seq_clear      A2 seq_clear        B seq_toggle_n1   Y seq_next1}
  spare_i21_aoi21x1_2   {A1 seq_clear      A2 seq_clear        B seq_toggle_n2   Y seq_next2}
  spare_i21_aoi21x1_3   {A1 seq_clear      A2 seq_clear        B seq_toggle_n3   Y seq_next3}
  spare_i21_sdfhx1_0    {D seq_next0       SE scan_enable      SI scan_from      QN seq_count_n0}
  spare_i21_sdfhx1_1    {D seq_next1       SE scan_enable      SI seq_count_n0   QN seq_count_n1}
  spare_i21_sdfhx1_2    {D seq_next2       SE scan_enable      SI seq_count_n1   QN seq_count_n2}
  spare_i21_sdfhx1_3    {D seq_next3       SE scan_enable      SI seq_count_n2   QN seq_count_n3}
  spare_i21_aoi22x1_0   {A1 seq_first_word A2 seq_count_n0     B1 seq_first_n    B2 data_n44  Y seq_header_n44}
  spare_i21_aoi22x1_1   {A1 seq_first_word A2 seq_count_n1     B1 seq_first_n    B2 data_n45  Y seq_header_n45}
  spare_i21_aoi22x1_2   {A1 seq_first_word A2 seq_count_n3     B1 seq_first_n    B2 data_n47  Y seq_header_n47}
  spare_i21_invx1_0     {A seq_header_n44  Y seq_data_n44}
  spare_i21_invx1_1     {A seq_header_n45  Y seq_data_n45}
  spare_i21_invx4_0     {A seq_header_n47  Y seq_data_n47}
  spare_i21_nor2x1_3    {A seq_first_word  B seq_first_word    Y seq_first_word_n}
  spare_i21_oai21x1_0   {A1 seq_first_word_n A2 seq_count_n2   B value_n46       Y seq_value46}
  spare_i21_nand2x1_4   {A seq_value46     B seq_value46       Y seq_value_n46}
}

# Loads of release 1.5 that move to the new nets, with the net each is on
set moves {
  _096924_/A2                         data_n44   seq_data_n44
  _096921_/A2                         data_n45   seq_data_n45
  _110656_/A2                         data_n47   seq_data_n47
  {u_quantizer.item_valid$_SDFF_PN0_/SI} scan_from  seq_count_n3
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The parasitics of the whole block are not needed to connect, only the
# incremental global route, which routes every net whose pins change when it
# ends.
global_route -start_incremental

proc net_of {role} {
  if {![dict exists $::net $role]} {
    dict set ::net $role [odb::dbNet_create $::block $role]
  }
  return [dict get $::net $role]
}

set tie_nets {}
set used {}
foreach {name pins} $cells {
  set inst [find_inst $name]
  lappend used $inst
  $inst setDoNotTouch 0
  foreach {pin role} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_i21_tie*_net [$old getName]]} {
        error "report sequence: $name/$pin is on [$old getName], not on a tie of its island"
      }
      if {[lsearch -exact $tie_nets $old] < 0} {
        lappend tie_nets $old
      }
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [net_of $role]
  }
}

foreach {pin from to} $moves {
  set iterm [find_pin $pin]
  if {[$iterm getNet] ne [dict get $net $from]} {
    error "report sequence: $pin is not on the $from net"
  }
  $iterm disconnect
  $iterm connect [net_of $to]
}

set value_loads {}
foreach iterm [[dict get $net value_n46] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "spare_i21_oai21x1_0"} {
    lappend value_loads $iterm
  }
}
if {[llength $value_loads] != 4} {
  error "report sequence: bit 46's value has [llength $value_loads] loads, not the four entries"
}
foreach iterm $value_loads {
  $iterm disconnect
  $iterm connect [net_of seq_value_n46]
}

foreach tie $tie_nets {
  $tie setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
# Every net that the change names gained or lost a pin, and so did the ties.
set changed [concat [dict values $net] $tie_nets]
set changed [lsort -unique $changed]

foreach changed_net $changed {
  if {[$changed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed_net getWire]
  }
}
set handle [open $reports/seq_changed_nets.txt w]
foreach changed_net $changed {
  puts $handle [$changed_net getName]
}
close $handle
puts "report sequence: [llength $used] spares used, [llength $changed] nets changed"

global_route -end_incremental -congestion_report_file $reports/seq_congestion.rpt

detailed_route -output_drc $reports/seq_route_drc.rpt -verbose 1

set unrouted {}
foreach changed_net [$block getNets] {
  if {![$changed_net isSpecial] && [$changed_net getWire] eq "NULL" && \
      [llength [$changed_net getITerms]] + [llength [$changed_net getBTerms]] > 1} {
    lappend unrouted [$changed_net getName]
  }
}
if {[llength $unrouted]} {
  error "report sequence: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}

global_connect
write_db  $::env(SEQ_DB)
write_def $::env(SEQ_DEF)

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL_ASAP7_* [$master getName]] || [string match FILLER*_ASAP7_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SEQ_NETLIST)

set lefs [list $tech_lef]
set gds_files {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x_} [$lib getName] -> flavor]} {
    lappend lefs $lef_dir/[$lib getName].lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
}
lappend lefs {*}$macro_lefs

# The layer file's LEF paths count from the DEF's folder, so they are made
# absolute: with a wrong path the GDS loses its vias with only a warning.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set layout_tech [file rootname $::env(SEQ_GDS)].lyt
set handle [open $layout_tech w]
puts -nonewline $handle $technology
close $handle

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -r $::env(FLOW_HOME)/util/def2stream.py \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -rd in_def=$::env(SEQ_DEF) \
  -rd design_name=[$block getName] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$::env(SEQ_GDS) \
  >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Extraction, timing and chains
# ----------------------------------------------------------------------------
# Each session reads the written database: extraction drops the router's
# patches from the one in memory.
proc session {log script} {
  exec openroad -no_init -exit -threads [ord::thread_count] -log $::env(SEQ_LOG_DIR)/$log.log $script \
    >@ stdout 2>@ stderr
}

set ::env(ECO_EXTRACT_DB)   $::env(SEQ_DB)
set ::env(ECO_EXTRACT_SPEF) $::env(SEQ_SPEF)
set ::env(ECO_TAG)          seq
set ::env(REPORT_DIR)       $reports
set ::env(BUILD_DIR)        [file dirname $::env(SEQ_LOG_DIR)]
session extract flow/eco_extract.tcl

foreach corner {SS FF} {
  foreach mode {func shift} {
    set ::env(SEQ_CORNER) $corner
    set ::env(SEQ_MODE)   $mode
    session timing_${corner}_$mode eco/report_sequence/timing.tcl
  }
}

exec python3 eco/report_sequence/chains.py $::env(SEQ_CHAINS_START) $::env(SEQ_CHAINS) >@ stdout 2>@ stderr
