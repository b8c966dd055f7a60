# THE TOP'S SUPPLY GRID
# The grid definitions, which the supply stage (flow/daf_top/pdn.tcl) and the closing ECO
# (flow/common/eco_close.tcl, which builds the grid again with denser M7 straps) both use.
proc define_top_grid {m7_pitch} {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # TOP GRID
  # Rails and M5/M6 straps feed the top's own cells. The M7 straps also run over the partitions and
  # land on their M6 straps, and the M8/M9 mesh carries the current in from the SoC's feed points.
  set strap_pitch $::env(STRAP_PITCH)
  set mesh_pitch $::env(MESH_PITCH)
  define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins $::env(TOP_SUPPLY_LAYER)
  add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.48 -pitch $m7_pitch -offset 2.0
  # 2 um is the widest M8 and M9 strap, and straps that wide need 1 um between them.
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  add_pdn_connect -grid top -layers {M7 M8}

  # pdngen's stock arrays put the V6 cuts 34 nm apart where the rules want 45, and the V8 cuts
  # closer than the wire rules allow.
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

  # PARTITIONS
  # A partition's supply pins are its own M6 straps, reached from the M7 straps above.
  define_pdn_grid -name partitions -macro -cells {daf_lane daf_assoc} -voltage_domains CORE \
    -halo [lrepeat 4 $::env(GRID_HALO)]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  # STAGING SRAMS
  # The supply pins are M4 bars across the macro. Denser M5 straps over it take them to the M6
  # straps.
  define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(RAM_GRID_HALO)]
  add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
}
