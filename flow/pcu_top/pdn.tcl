# Top power grid: channel rails, M5 straps in the channels, an M6 to M9 mesh,
# and vias down to the slices' M5 supply pins
source [file join [file dirname [info script]] geometry.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Channel rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps carry the rails up. At a 4.32 um pitch every channel, 12 um wide
# less its row halos, holds two pairs.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5

# Mesh geometry. pdngen counts -offset from the core edge to the centre of
# the first strap.
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([pcu_top::dbu])}]
lassign [pcu_top::slice_origin 0 0] _ south_row_y
lassign [pcu_top::slice_origin 0 1] _ north_row_y
lassign [pcu_top::slice_size] _ slice_height
set slice_middle [expr {$south_row_y + $slice_height / 2.0}]
set row_pitch [expr {$north_row_y - $south_row_y}]
set pair_pitch [expr {round($row_pitch / 24 * 1000) / 1000.0}]

# Horizontal M6 and M8 pairs, 24 to a slice row, one pair of each straddling
# the middle of every slice. The drop analysis loads each slice supply pin at
# its midpoint, and with the nearest M6 strap a few um away, the current ran
# along the 0.12 um M5 pin and took most of the top's 2%. M6 stops at the
# kit's widest M6 width, 0.544 um.
set m6_width 0.544
set m6_spacing 0.072
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pair_pitch \
  -offset [expr {fmod($slice_middle - ($m6_width + $m6_spacing) / 2.0 - $core_y, $pair_pitch)}]
set m8_width 2.0
set m8_spacing 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pair_pitch \
  -offset [expr {fmod($slice_middle - ($m8_width + $m8_spacing) / 2.0 - $core_y, $pair_pitch)}]

# Vertical M9 straps alternate VSS and VDD every 25/6 um from x = 6.54 um, so
# the bump rows, VDD every 50 um from x = 19.04 um and VSS 12.5 um east of
# them, each land on a strap of their rail. M7 straps run at twice that
# density, since M7 carries each slice's current from M8 down to M6. The
# spacings are 1 nm short, or pdngen's rounding rejects the pitch (PDN-0175).
set m9_pitch 8.334
set m9_width 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width - 0.001}] \
  -pitch $m9_pitch -offset 6.0
set m7_pitch [expr {$m9_pitch / 2.0}]
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width - 0.001}] \
  -pitch $m7_pitch -offset 6.0

# Vias. pdngen's default arrays on V6 and V8 break the deck's cut spacing, so
# those get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M5 supply pins meet the M6 straps that cross them. The grid
# has no halo, because a halo takes the vias off the channel row that abuts a
# slice's south or north edge.
define_pdn_grid -macro -cells pcu_slice -name slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M5 M6}
