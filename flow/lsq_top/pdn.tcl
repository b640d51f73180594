add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# Rails on M1 and M2 joined straight to the M7 straps, and the M8 and M9 mesh that the bumps feed. M3 to
# M6 carry no supply straps, so that the spine keeps them for the signals that pass the monitor keep-out.
# The M7 straps stand 10.8 um apart. At 5.4 um they and their via stacks down to the rails took a quarter
# of M3 to M7 in the spine from the router (top-trial-2).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# The drop is spread over M6 to M9 from the bumps 40 um away, and M8 and M9 carry no signals. With M8
# at 21.6 um and M9 at 20 um the static VDD drop came to 3.87% at the south-east slice's far corner
# (top-run-3). M8 every 5.4 um and M9 every 10 um, with the slices' M7 below, bring it to 1.44% in the
# same analysis on the floorplan.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
# The M9 straps stand in VSS and VDD pairs every 10 um, each pair centred under a column of the 40 um
# bump grid (the die centre plus or minus 20, 60, 100, 140 and 180 um) or halfway between two columns.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 13.724
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default via arrays break the V6 and V8 spacing rules, hence the cut pitches
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice's M6 straps are its supply pins. Over the slices the M7 straps stand every 5.4 um, since
# no spine signal needs M7 there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lsq_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
