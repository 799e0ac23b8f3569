# Libraries, corners and design loading for the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set vt_list $::env(ASAP7_USE_VT)

proc kit_libs {corner_tag} {
  global platform vt_list
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
    }
  }
  return $files
}

proc read_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  # Each corner reads the same typical-only macro views, which OpenSTA reports as a repeat.
  suppress_message STA 1140

  # Slow and fast corners, each with the macros' views for that corner
  define_corners slow fast
  foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
  }
  foreach corner {slow fast} {
    set variable MACRO_LIBS_[string toupper $corner]
    set macro_libs $::env(ADDITIONAL_LIBS)
    if {[info exists ::env($variable)]} {
      set macro_libs $::env($variable)
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# One corner alone, for timing views: slow, typical or fast
proc read_corner_libraries {corner} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [kit_libs $tag] {
    read_liberty $lib
  }
  set variable MACRO_LIBS_[string toupper $corner]
  set macro_libs $::env(ADDITIONAL_LIBS)
  if {[info exists ::env($variable)]} {
    set macro_libs $::env($variable)
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Reads a stage database and the flow SDC, with wire parasitics for estimates
# Every Vt flavour's cells join the database, so that later stages can swap to any flavour
# that their Liberty list names.
proc load_stage {odb} {
  global platform results
  read_libraries
  read_db $results/$odb
  foreach tag {L R SL} {
    set name asap7sc7p5t_28_${tag}_1x_220121a
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef -library $platform/lef/$name.lef
    }
  }
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# New cells from spares, repair and legalization join the supply nets here.
# Reads the synthesized netlist with the LEFs, for a level whose first stage starts from Verilog
proc load_netlist {netlist} {
  global platform results
  read_libraries
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $results/$netlist
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  global results
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $results/$name.odb
  puts "stage $name written"
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
