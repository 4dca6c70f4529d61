source flow/common/kit.tcl

set level $::env(LEVEL)
set out $::env(OUT)

# LIBRARIES
proc read_views {} {
  global tech_lef cell_lef sram_dir sram_masters corner_names cell_libs sram_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach lef [split [string trim [env_or_empty MACRO_LEFS]]] {
    read_lef $lef
  }

  define_corners {*}$corner_names
  foreach corner $corner_names {
    read_liberty -corner $corner $cell_libs($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    foreach lib [split [string trim [env_or_empty MACRO_LIBS_[string toupper $corner]]]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Reads the stage before and the constraints; the database holds no Liberty.
proc load_stage {odb} {
  read_views
  read_db $odb
  read_sdc $::env(SDC)
  source flow/common/rc.tcl
}
