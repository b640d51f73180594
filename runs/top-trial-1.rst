top-trial-1: first placement of the top level
=============================================

The top level was synthesized with the slice as a macro, read through views written from the
placed slice of ``slice-trial-1`` (now in ``views/``), from the RTL of commit 68f38ce with part of
the stale-request fix of 2c52b51 in progress. The spine came to 33,103 cells after synthesis and
35,535 after placement, against the plan's 14,000. The die is 370.1 by 229.2 um (1.61 to 1), the
spine 70.04 um wide and the channel between the north and south slices 7.85 um, with 855 pins on
the north edge and 374 on the south. The monitor keep-out stands at x 170.5 to 199.5 um and
y 61.9 to 90.9 um, centred in the spine one third up, and the project's layout script counts no
cell over it after legalisation.

Global placement diverged three times with timing-driven or routability-driven weights, so this
run placed without them. Detailed placement then missed by 197 ps, and repair closed setup::

    detailed place report_wns
    wns max -196.96
    final |  5 | 136 | 0 | 0 | 0 | +0.0% | 0.163 | ... | u_spine/u_l2_arbiter/l2_req_data[35]/D

The routability estimate showed 40 to 48% of the spine's tiles over capacity, so the spine is the
place where routing will be decided. The hold figure of this run (-8.85 ns) is not real: it came
from the flow-only multicycle on ``scan_en`` reaching into ``axi_clk``, since corrected in the SDC.

Flat timing across both levels (project script, placed netlists with the placer's parasitics,
ideal clocks) gave +0.2 ps at SS on an earlier placement of this run and -218.5 ps on a later one
whose spine paths had not been repaired, with at least 362 ps of setup slack and 38 ps of hold
slack on every spine-to-slice and slice-to-spine path of all four copies. The scan shift
simulation of the later netlist failed on the spine's eight chains: each ``scan_out`` port of the
spine kept the tie cell and buffer of the RTL beside the stitched chain, giving the port two
drivers. The stitching script must remove the tie behind the port buffer.

Not run: clock tree, routing, extraction, IR drop and sign-off.
