# Kit, libraries and corners shared by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(RAB_BUILD)] ? $::env(RAB_BUILD) : "build/rab"}]
set threads [expr {[info exists ::env(RAB_THREADS)] ? $::env(RAB_THREADS) : 6}]
set_thread_count $threads
file mkdir $build $build/reports

source flow/settings.tcl

# Liberty by corner
# SS times setup and hold, FF hold and TT power. RAB_CORNERS can name fewer, because
# a timing view is written with its own corner alone. The macros have a single
# typical view in ns. They are read after the cells, whose first file sets the units
# to ps and fF, and serve every corner.
set corners [expr {[info exists ::env(RAB_CORNERS)] ? $::env(RAB_CORNERS) : "ss ff"}]
foreach corner $corners {
  if {$corner ni {ss tt ff}} {
    error "RAB_CORNERS names $corner, which is none of ss, tt and ff"
  }
}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Cells kept out of repair
# The fractional drive strengths crowd the pins on M1, as in synthesis. Scan flops
# stay LVT, because timing-driven placement and repair otherwise size most of them
# down to RVT and some up to SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

proc read_technology {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
}
