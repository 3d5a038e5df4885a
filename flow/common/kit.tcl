# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views, corners and parasitics for OpenROAD
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Cell libraries come first, so that the SDC is read in their ps and fF. The
# macro copies are typical views and serve both corners.
proc read_kit_libs {{corners {slow fast}}} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Cells kept from the optimizers
# ----------------------------------------------------------------------------

proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# The platform's clock estimate of 51 ohm/um is far above M5, on which the
# tree is routed, so the clock takes M5's resistance.
proc set_kit_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

proc make_kit_tracks {} {
  global platform
  source $platform/openRoad/make_tracks.tcl
}
