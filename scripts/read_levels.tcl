proc fail_now {detail} {
  puts "FAIL  $detail"
  exit 1
}

foreach name {LEVEL CORNER MODE LANE_SIGNOFF CLUSTER_SIGNOFF FLAT_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$level ni {rnm_lane rnm_cluster}} {
  fail_now "LEVEL is $level, not rnm_lane or rnm_cluster"
}
if {$corner ni {SS FF}} {
  fail_now "CORNER is $corner, not SS or FF"
}

# sign-off outputs
# Each level's netlist and parasitics are the ones its own sign-off run wrote from the final layout.
set folders [list rnm_lane $::env(LANE_SIGNOFF)]
if {$level eq "rnm_cluster"} {
  lappend folders rnm_cluster $::env(CLUSTER_SIGNOFF)
}
foreach {name folder} $folders {
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} {
      fail_now "$file is missing, so $name has no sign-off netlist or $corner parasitics"
    }
  }
}
set sdc constraints/$mode/$level.sdc
if {![file readable $sdc]} {
  fail_now "$sdc is missing"
}

# libraries of the corner
# Where a sign-off run rewrote a kit library (the clock gate's arc conditions), its copy under liberty/ is read in
# place of the kit's, so the clock gates pass edges as they did there.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libraries $nldm/asap7sc7p5t_$name
  }
}
lappend libraries $nldm/fakeram_256x128.lib
suppress_msg 1212
set rewritten 0
foreach library $libraries {
  set source $library
  foreach {name folder} $folders {
    set copy $folder/liberty[file normalize $library]
    if {[file readable $copy]} {
      set source $copy
    }
  }
  if {$source ne $library} {
    incr rewritten
  }
  if {![file readable $source]} {
    fail_now "$source is missing"
  }
  read_liberty $source
}
puts "info  $level $mode $corner: [llength $libraries] libraries, $rewritten of them as rewritten by sign-off"

# netlists
# The lane's own netlist stands in for its abstract, so every copy is timed flat. Where LANE_MODEL names the lane's
# Liberty view of this corner instead, the lanes are timed as the cluster's sign-off times them.
set model [expr {[info exists ::env(LANE_MODEL)] && $::env(LANE_MODEL) ne ""}]
if {$model} {
  if {$level ne "rnm_cluster" || ![file readable $::env(LANE_MODEL)]} {
    fail_now "LANE_MODEL $::env(LANE_MODEL) is unreadable or not for rnm_cluster"
  }
  read_liberty $::env(LANE_MODEL)
} else {
  read_verilog $::env(LANE_SIGNOFF)/layout/final.v
}
if {$level eq "rnm_cluster"} {
  read_verilog $::env(CLUSTER_SIGNOFF)/layout/final.v
}
if {![link_design $level]} {
  fail_now "$level does not link"
}

# parasitics
# Sign-off writes a flat layout's parasitics with the divider | where names hold a slash. Read beneath a lane
# instance, such a name would not match the netlist's escaped one, so a copy with every slash escaped and the
# divider / is read instead.
file mkdir $::env(FLAT_DIR)
proc readable_parasitics {file copy} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -lineanchor {^\*DIVIDER\s+(\S)} $text -> divider]} {
    fail_now "$file gives no divider"
  }
  if {$divider eq "/"} {
    return $file
  }
  foreach section {*NAME_MAP *PORTS *D_NET} {
    set body [string first "\n$section" $text]
    if {$body >= 0} {
      break
    }
  }
  if {$body < 0} {
    fail_now "$file holds no parasitics"
  }
  set head [string range $text 0 $body]
  regsub -lineanchor {^\*DIVIDER\s+\S} $head {*DIVIDER /} head
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $head[string map {\\/ \\/ / \\/} [string range $text [expr {$body + 1}] end]]
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# The cluster's file goes first. A lane's file read after it joins each net that crosses the lane's edge to the
# cluster's part of that net, and one read before it is dropped on those nets.
if {!$model} {
  set lane_spef [readable_parasitics $::env(LANE_SIGNOFF)/parasitics/$corner.spef $::env(FLAT_DIR)/rnm_lane_$corner.spef]
}
set copies {}
if {$level eq "rnm_cluster"} {
  set copies [get_cells -filter "ref_name == rnm_lane" *]
  if {[llength $copies] != 8} {
    fail_now "rnm_cluster holds [llength $copies] lanes, expected 8"
  }
  read_spef [readable_parasitics $::env(CLUSTER_SIGNOFF)/parasitics/$corner.spef \
    $::env(FLAT_DIR)/rnm_cluster_$corner.spef]
  if {!$model} {
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $lane_spef
    }
  }
} else {
  read_spef $lane_spef
}

# Nets that drive no load (unused outputs, the tree's dummy loads) carry no parasitics. Any other net without them
# means a file did not match the netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend bare $name
    continue
  }
  set net [expr {[$driver is_top_level_port] ? [get_nets -quiet $name] : [$driver net]}]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail_now "[llength $bare] loaded nets have no parasitics, such as [lrange $bare 0 4]"
}

# constraints
# Port budgets count from the mean clock arrival at the cluster's own registers, as in the cluster's run, where the
# lanes are macros. Flat, at_mean_arrival would count the lanes' registers into that mean as well, so the registers
# inside a lane copy are left out of it here, and the SDC's own load of the helper is skipped so that this stands.
set ::clock_tree_built 1
if {$level eq "rnm_cluster"} {
  source /opt/signoff/sdc.tcl
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set lanes [lmap copy [get_cells -filter "ref_name == rnm_lane" *] {get_full_name $copy}]
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[lindex [split [sta::get_full_name $pin] /] 0] ni $lanes} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  rename source flat_source
  proc source {file args} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      uplevel 1 [list flat_source $file {*}$args]
    }
  }
  flat_source $sdc
  rename source {}
  rename flat_source source
} else {
  source $sdc
}
set_propagated_clock [all_clocks]
