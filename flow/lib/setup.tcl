# =============================================================================
# setup.tcl : kit files, corners and settings for every stage
# =============================================================================

set root      [file normalize [pwd]]
set level     $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set threads   $::env(THREADS)
set platform  $::env(FLOW_HOME)/platforms/asap7

set clock_tree_built 0

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------

set tech_lef $platform/lef/asap7_tech_1x_201209.lef

set vt_tags  {L R SL}
set cell_lefs {}
set cell_gds  {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds  $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

set corner_tags {ss SS ff FF tt TT}
set cell_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
  SEQ    220123
}

# The kit ships most Liberty files compressed. Uncompressed copies go under
# the build root so that ABC and every OpenROAD session read the same text.
set lib_cache [file normalize $::env(LIB_CACHE)]
file mkdir $lib_cache

proc cached_liberty {path} {
  set name [file tail [file rootname $path]]
  if {[file extension $path] ne ".gz"} {
    return $path
  }
  set copy $::lib_cache/$name
  if {![file exists $copy]} {
    set partial $copy.[pid]
    exec gzip -dc $path > $partial
    file rename -force $partial $copy
  }
  return $copy
}

foreach {corner tag} $corner_tags {
  set cell_libs($corner) {}
  foreach vt $vt_tags {
    foreach {group date} $cell_groups {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${vt}VT $tag Liberty file, found [llength $found]"
      }
      lappend cell_libs($corner) [cached_liberty [lindex $found 0]]
    }
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The supplier withdrew fakeram_256x128, so it must never reach a list even
# though the kit still installs it.
set withdrawn_macros {fakeram_256x128}

set macro_lefs {}
set macro_libs {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn_macros} {
    continue
  }
  set lib $platform/lib/NLDM/$name.lib
  if {![file exists $lib]} {
    continue
  }
  lappend macro_lefs $lef
  lappend macro_libs $lib
}

# The memories have a single typical view, used at every corner and derated
# in the SDC.
foreach {corner tag} $corner_tags {
  set libs($corner) [concat $cell_libs($corner) $macro_libs]
}

# -----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. SDF and ICG
# cells are placed only by the scan swap and by the RTL clock gate wrapper.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASR*
}

set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
set tap_cell       TAPCELL_ASAP7_75t_L
set fill_cells     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set site           asap7sc7p5t

# -----------------------------------------------------------------------------
# Corners from the clock tree on
# -----------------------------------------------------------------------------

# Repair and the final reports load the slow and the fast corner together.
# Views and sign-off reports are written one corner per session.
set repair_corners {ss ff}

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

source $root/flow/$level/setup.tcl

if {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne ""} {
  set sdc_func [file normalize $::env(SDC_FUNC)]
}

# Hardened levels enter as their own abstract views and layout. The stages
# up to detailed routing may read views written from the level's global
# route (BLOCK_VIEWS=abstract_early), and the ECO and every later stage the
# routed ones.
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "abstract"}]
set block_gds {}
foreach block $blocks {
  set abstract_dir [file dirname $build_dir]/$block/$block_views
  lappend macro_lefs $abstract_dir/$block.lef
  lappend block_gds [file dirname $build_dir]/$block/final.gds
  foreach {corner tag} $corner_tags {
    lappend libs($corner) $abstract_dir/${block}_$corner.lib
  }
}
