# ======================================================================
# open.tcl
# Libraries and design loading shared by every stage
# ======================================================================

set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

# Kit views, at the slow corner unless VIEW_CORNER names another
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set liberty_files {}
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}

# Hardened blocks
foreach block $blocks {
  lappend lef_files build/$block/$block.lef
  lappend liberty_files build/$block/${block}_slow.lib
}

proc read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# The timer only warns about a name that matches nothing, so the SDC is
# read with its messages held and a stage stops on such a warning.
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::flow_sdc} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $error
  }
  if {[regexp {STA-0366|not found} $messages]} {
    error "$::flow_sdc names objects that the design does not have"
  }
}

proc open_netlist {netlist} {
  foreach file $::lef_files {
    read_lef $file
  }
  read_libraries
  read_verilog $netlist
  link_design $::design
  set_dont_use $::dont_use_cells
  read_constraints
  source $::platform/setRC.tcl
}

proc open_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  set_dont_use $::dont_use_cells
  read_constraints
  source $::platform/setRC.tcl
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Port that clocks a register, traced back through buffers, inverters and
# clock gates on the netlist before the tree is built
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && $input ne ""} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}
