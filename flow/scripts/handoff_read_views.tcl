# Read-back of abstracts, timing models and netlists

proc read_files {kind command files} {
  foreach file $files {
    puts "handoff: reading $kind $file"
    $command $file
  }
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Read the kit's layers and cells, then the abstracts
set abstracts [setting HANDOFF_VIEW_LEFS]
set masters {}
if {[llength $abstracts]} {
  read_files kit read_lef [setting HANDOFF_KIT_LEFS]
  set before [llength [[ord::get_db] getLibs]]
  read_files view read_lef $abstracts

  # Check that every pin of an abstract has a shape
  foreach library [lrange [[ord::get_db] getLibs] $before end] {
    foreach master [$library getMasters] {
      lappend masters $master
      set bare {}
      foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] {
          incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
          lappend bare [$mterm getName]
        }
      }
      set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
      puts "handoff_read: [$master getName] [$master getWidth]x[$master getHeight] dbu,\
        [llength [$master getMTerms]] pins, obstructions on [join $layers {, }]"
      if {[llength $bare]} {
        puts "handoff_read: FAIL, [$master getName] has pins without a shape: [lrange $bare 0 9]"
        exit 1
      }
    }
  }
}

# Link the netlist with supplies against the abstracts and the kit's cells
set netlist [setting HANDOFF_NETLIST]
if {$netlist ne ""} {
  read_files kit read_liberty [setting HANDOFF_KIT_LIBS]
  read_files view read_liberty [setting HANDOFF_BLOCK_LIBS]

  # The kit has no timing for fill, decap and tap cells, and the router
  # warns of every such master at the link. The check below names any
  # cell with logic that still lacks its timing.
  suppress_message ORD 2011
  read_files view read_verilog $netlist
  link_design $::env(HANDOFF_LEVEL)
  set block [ord::get_db_block]
  set untimed {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend untimed $master
    }
  }
  if {[llength $untimed]} {
    puts "handoff_read: FAIL, cells without timing in the netlist: [lrange $untimed 0 9]"
    exit 1
  }

  # Check that both supplies reach the cells
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      puts "handoff_read: FAIL, the netlist connects no cell to $supply"
      exit 1
    }
    puts "handoff_read: $supply reaches [llength [$net getITerms]] cell pins"
  }
  puts "handoff_read: [llength [$block getInsts]] instances linked, each with timing but fill, decaps and taps"
}

# Read the timing models, after the link, since a model of the level
# itself would otherwise stand for its netlist
read_files view read_liberty [setting HANDOFF_VIEW_LIBS]

# Check that each model has exactly the signal pins of its abstract
foreach master $masters {
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals [$mterm getName]
    }
  }
  set signals [lsort $signals]
  foreach cell [get_lib_cells -quiet */[$master getName]] {
    set modelled [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    if {$modelled ne $signals} {
      set only_model [lmap pin $modelled {expr {$pin in $signals ? [continue] : $pin}}]
      set only_abstract [lmap pin $signals {expr {$pin in $modelled ? [continue] : $pin}}]
      puts "handoff_read: FAIL, [get_full_name $cell] and its abstract differ, model only:\
        [lrange $only_model 0 4], abstract only: [lrange $only_abstract 0 4]"
      exit 1
    }
    puts "handoff_read: [get_full_name $cell] has the [llength $signals] signal pins of its abstract"
  }
}

puts "handoff: done"
