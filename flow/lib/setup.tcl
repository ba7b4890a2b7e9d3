set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set build $::env(BUILD_DIR)
set top_cell $::env(BLOCK)
set block_dir [file normalize [file dirname [info script]]/../$top_cell]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source [file dirname [info script]]/checks.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# corners
# The cells are read first, so that the session keeps their ps and fF; the macros' Liberty is in ns and pF.
# Placement runs at the slow corner alone, and the stages from the clock tree on add the fast corner for
# hold. SLVT is read for repair only; synthesis maps to RVT and LVT, which keeps SLVT far below its 25% share.
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_flag [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_flag $nldm/$macro.lib
  }

  # hardened blocks
  # A level built on a partition reads the partition's abstract once and its timing view of each corner.
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
      if {[file extension $view] eq ".lib"} {
        read_liberty {*}$corner_flag [string map [list _ss.lib _[string tolower $corner].lib] $view]
      }
    }
  }
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    if {[file extension $view] eq ".lef"} {
      read_lef $view
    }
  }
}

# design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $top_cell
}
tee -variable sdc_messages [list read_sdc $::env(SDC)]
check_sdc_names $sdc_messages

# cells the flow must not pick
# DFFHQx4 has no scan twin, and the half-size and scan cells, clock gates and latches are placed only on purpose.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHL* DLL* DFFL*}

# parasitics estimate
source $platform/setRC.tcl
