===================
Revision zsm_eco
===================

Revision zsm_eco leaves every frame marked overrange out of the average
banks and counts such frames in the SKIP_COUNT register (specification,
Revision zsm_eco). It is made as a change on the routed and filled base
layout, so that everything the change does not need stays where the base
put it.

Files
=====

======================  =====================================================
File                    Content
======================  =====================================================
``rtl/zsm_power.sv``    power stage of the revision
``rtl/zsm_regs.sv``     register block of the revision, with the skip counter
``zsm_eco.patch``       the two files as a patch against the base RTL
``eco.mk``              make targets of the revision
``zsm_eco.tcl``         the layout change on the base's final database
======================  =====================================================

``design_eco.json`` names the revision's RTL, and ``signoff/zsm_eco.toml``
is its sign-off configuration. The patch is written by
``scripts/eco_patch.py`` and must not be edited by hand.

Building
========

====================  =======================================================
Command               Result
====================  =======================================================
``make eco-rtl``      the patched base RTL, compared with ``eco/rtl``
``make eco-lint``     lint of the revision's RTL
``make eco-synth``    synthesized netlist, ``build/zsm_eco/synth/zsm.v``
``make eco-route``    the changed layout in ``build/zsm_eco/finish``
``make eco-gds``      GDS, ``build/zsm_eco/gds/zsm.gds``
``make eco-views``    hand-off views in ``build/zsm_eco/views``
``make eco``          synthesis, layout, GDS and views
``make eco-equiv``    the synthesized netlist against the revision's RTL,
                      then the changed layout against that netlist
``make eco-checks``   the proofs, the scan shift through every chain and the
                      four-state reset check on the revision
====================  =======================================================

The layout change starts from the base's final stage, ``ECO_BASE``
(``build/zsm/finish`` by default, which holds the database and the SPEF of
each corner), and from the base's chain list, ``ECO_BASE_CHAINS``
(``build/zsm/place/scan_chains.txt``). Either can point at a copy. The
output folder is ``BUILD_ECO``. Synthesis runs exactly as for the base, and
its netlist is the one that sign-off proves the layout against.

Layout change
=============

The new cells are found and joined through the names of existing registers,
never through net names, which change between runs of the base flow. The
cells of the change are named ``eco_*``, and the counter's flip-flops carry
the names that synthesis gives the revision's registers.

=============================  ==============================================
Part                           Cells and place
=============================  ==============================================
average bank write enable      one gate for each ``u_power.avg_we_q[c]``,
                               beside it, while ``max_we_q[c]`` keeps the
                               old net
skip event                     OR of ``u_power.ovr_event_q``, beside them
SKIP_COUNT decode              from ``u_bridge.valid_q``, ``write_q``,
                               ``addr_q[11:2]`` and ``u_regs.state_q``,
                               beside the bridge's address registers
skip counter                   8 scan flip-flops and the count logic, in the
                               sparse area at ``clk_core_spare_leaf``
read data                      one gate for each of ``u_regs.rdata_q[7:0]``,
                               beside it
=============================  ==============================================

The counter's flip-flops fill the spare leaf first and go beside the
nearest other ungated leaf of clk_core with a free slot once it is full. No
clock buffer is added. The reset of each comes from the nearest net of the
core reset's tree with a free slot, and scan enable likewise. Each joins a
clk_core chain between the two flip-flops that it lengthens least, and no
chain may exceed 1,480 flip-flops.

Before any change, every chain is traced in the database from its scan input
to its scan output and must equal the base's chain list. The revision's
list, ``finish/scan_chains.txt``, is traced again in the final database
before it is written.

Fillers are taken out, the change is legalized with every unchanged cell
locked, and the fillers that no new cell overlaps are put back under their
own names. Repair then works on the touched nets alone, with the base's
extracted parasitics at the slow and fast corners. Only the touched nets are
routed again, incrementally. The script stops on any router or antenna
violation and on a cell output left without loads.

The log, ``finish/eco.log``, gives the base's functional slack at both
corners as the script reads it, the cells added, moved, resized and removed
against the base, and last the revision's setup and hold slack in both of
sign-off's modes at the slow and fast corners, on its own extraction (see
the flow notes, Final timing). ``make eco-check-route-slack`` judges those
lines.
