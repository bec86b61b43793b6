# ----------------------------------------------------------------------------
# load.tcl : libraries, design and constraints for a stage
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set platform   $::env(PLATFORM_DIR)
set cells_dir  $::env(CELLS_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source flow/settings/$level.tcl

# ---- Physical views ---------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  foreach lef $::env(BLOCK_LEF) {
    read_lef $lef
  }
}

# ---- Timing views -----------------------------------------------------------

# Only the pruned copies of the cell libraries are read, so that repair uses
# the approved cell list alone.
proc read_corner_libraries {corner {scene ""}} {
  set libraries [lsort [glob -nocomplain $::cells_dir/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]]
  if {[llength $libraries] == 0} {
    error "no $corner libraries in $::cells_dir"
  }
  lappend libraries {*}[lmap macro $::sram_masters {file join $::platform lib NLDM $macro.lib}]
  if {[info exists ::env(BLOCK_LIB_$corner)]} {
    lappend libraries $::env(BLOCK_LIB_$corner)
  }
  foreach library $libraries {
    if {$scene eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $scene $library
    }
  }
}

# A view of another corner is written in a session of its own. Stages that
# repair hold set load_repair_corners before this file is sourced, and read
# the slow and fast corners together.
if {[info exists ::env(CORNER)]} {
  read_corner_libraries $::env(CORNER)
} elseif {[info exists load_repair_corners]} {
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    read_corner_libraries $corner $corner
  }
} else {
  read_corner_libraries $flow_corner
}

# ---- Design -----------------------------------------------------------------

set design_in $::env(DESIGN_IN)
if {[file extension $design_in] eq ".odb"} {
  read_db $design_in
} else {
  read_verilog $design_in
  link_design $level
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The design check reads what the constraints left unmatched from this log
log_begin $report_dir/sdc_read.log
read_sdc $::env(SDC)
log_end

# Stages behind the clock tree set ::clock_tree_built first, so that port
# budgets count from the mean register arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# ---- Common procedures ------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc masters_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that drives the tree.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc save_stage {} {
  write_db $::env(DESIGN_OUT)
  if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
  }
}
