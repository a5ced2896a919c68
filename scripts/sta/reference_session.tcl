# ======================================================================
# reference_session.tcl    One level in full at its boundary pins
# ======================================================================

set started   [clock seconds]
set level     $::env(STA_LEVEL)
set mode      $::env(STA_MODE)
set corner    $::env(STA_CORNER)
set out_dir   $::env(STA_OUT)
set sdc       $::env(STA_SDC)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lanes     {0 1 2 3 4 5 6 7}

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
fconfigure $summary -buffering line
puts $summary "session reference"
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"

proc progress {step} {
  puts "reference_session: $step at [expr {[clock seconds] - $::started}] s"
}

sta::set_thread_count $::env(STA_THREADS)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set lane_netlist $::env(STA_LANE_NETLIST)
set lane_spef    $::env(STA_LANE_SPEF)
set inputs [list $lane_netlist $lane_spef $sdc]
if {$level eq "frltx"} {
  set top_netlist $::env(STA_TOP_NETLIST)
  set top_spef    $::env(STA_TOP_SPEF)
  lappend inputs $top_netlist $top_spef
} elseif {$level ne "frltx_lane"} {
  error "unknown level $level"
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
puts $summary "sdc $sdc"

# ----------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------

progress "liberty of the corner"

set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The register files have a typical view only, at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

progress "netlists and parasitics"

# The top is read flat: each lane is linked as its netlist and gets the
# lane SPEF under its own instance path.
read_verilog $lane_netlist
puts $summary "netlist frltx_lane $lane_netlist"
if {$level eq "frltx"} {
  read_verilog $top_netlist
  puts $summary "netlist frltx $top_netlist"
}
link_design $level

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
    lappend black_boxes [get_full_name $instance]
  }
}
puts $summary "leaf_instances [sta::network_leaf_instance_count]"
puts $summary "black_boxes [llength $black_boxes] [lrange $black_boxes 0 9]"

if {$level eq "frltx"} {
  read_spef $top_spef
  puts $summary "spef frltx $top_spef"
  foreach lane $lanes {
    set instance [get_cells u_lane$lane]
    if {[get_property $instance ref_name] ne "frltx_lane" || ![get_property $instance is_hierarchical]} {
      error "u_lane$lane is not linked to the frltx_lane netlist"
    }
    read_spef -path u_lane$lane $lane_spef
  }
  puts $summary "spef lanes $lane_spef"
} else {
  read_spef $lane_spef
  puts $summary "spef frltx_lane $lane_spef"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"

# ----------------------------------------------------------------------
# Conditions of the models
# ----------------------------------------------------------------------

progress "constraints"

# Flat, each lane's clock switch is visible, so its idle leg is cut as
# in the lane's own SDC of the mode (scripts/sta/flat_session.tcl).
set idle_gate [dict get {func_12g u_gate_b func_8g u_gate_a scan_shift {}} $mode]
if {$level eq "frltx" && $idle_gate ne ""} {
  foreach lane $lanes {
    set_case_analysis 0 [get_pins u_lane$lane/u_clock_switch/$idle_gate/B]
  }
}

# In shift the models hold every clock gate's test enable at 0, since
# OpenSTA passes no rising edge through a gate whose test enable is 1.
if {$mode eq "scan_shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The crossings inside the lanes get the lane SDC's bounds, as in flat
# timing (scripts/sta/flat_session.tcl).
if {$level eq "frltx" && $mode ne "scan_shift"} {
  set core_period [get_property [get_clocks core_clk] period]
  set phy_clocks  [get_clocks {phy_a_clk0 phy_a_clk1 phy_b_clk0 phy_b_clk1}]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $phy_clocks
  set_false_path -hold -from [get_clocks core_clk] -to $phy_clocks
  set_max_delay $core_period -ignore_clock_latency -from $phy_clocks -to [get_clocks core_clk]
  set_false_path -hold -from $phy_clocks -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------

progress "reference pins"

# Clock arrival at each register that the SDC counts port budgets from,
# early and late as the port delays take it. The model session has no
# such register and adds these to its port delays instead.
sta::worst_slack_cmd max
set table [open $out_dir/reference_pins.csv w]
puts $table "clock,pin,early,late"
if {[info exists mean_arrival_pins]} {
  dict for {clock name} $mean_arrival_pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set early ""
    set late ""
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> path_clock] || $path_clock ne $clock} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
    if {$early eq "" || $late eq ""} {
      error "no $clock arrival at reference pin $name"
    }
    puts $table [format "%s,%s,%.3f,%.3f" $clock $name $early $late]
    puts $summary [format "reference_pin %s %s %.3f %.3f" $clock $name $early $late]
  }
}
close $table

# ----------------------------------------------------------------------
# Boundary pins and paths
# ----------------------------------------------------------------------

source scripts/sta/boundary_pins.tcl

progress "boundary pins"
puts $summary "pins [boundary_pins::write_pins $out_dir/pins.csv]"

progress "boundary paths"
boundary_pins::write_paths $out_dir

puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
progress "complete"
