# ==============================================================================
# pdn.tcl
# Core ring, top-metal mesh and macro grids
# ==============================================================================

source flow/common/settings.tcl
source flow/blumenau_chip/setup.tcl
source flow/common/procs.tcl

set_thread_count $thread_count

load_stage 2_2_floorplan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring sits in the gap between the pad row and the core, and only the core
# supply pads feed it. Its VDD and VSS lines run side by side around the core,
# 10 um wide: the kit's recommended rule TM2.bR asks 5.0 um of space beside a
# TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um, so
# the lines stand 5.0 um apart on both layers.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
    -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
    -connect_to_pads -power_pads sg13g2_IOPadVdd -ground_pads sg13g2_IOPadVss

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.0 \
    -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 50.0 \
    -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Upright macros
# ------------------------------------------------------------------------------

# Capture buffers and candidate tables keep VDD!, VDDARRAY! and VSS! upright
# on Metal4, so Metal5 straps cross them and rise to the TopMetal1 mesh.
define_pdn_grid -name macro_upright -macro -cells $macro_masters \
    -orient {R0 MX MY R180} -halo $macro_halo -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid macro_upright -layer Metal5 -width 2.0 -pitch 12.0 \
    -offset 4.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Turned macros
# ------------------------------------------------------------------------------

# Turned by 90 degrees, the Metal4 supply pins run east to west, so TopMetal1
# straps cross them with via stacks.
define_pdn_grid -name macro_turned -macro -cells $macro_masters \
    -orient {R90 R270 MXR90 MYR90} -halo $macro_halo -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid macro_turned -layer TopMetal1 -width 3.0 -pitch 20.0 \
    -offset 5.0
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_turned -layers {TopMetal1 TopMetal2}

pdngen

save_stage 2_floorplan.odb
