.. ======================================================================
.. route.rst
.. ECO routing of listed nets on a routed DEF
.. ======================================================================

==================
fdn_core ECO Route
==================

1. Method
=========

A functional ECO on the final routed database adds cells and moves pins
to new nets. Only the new nets and the changed ones may be routed again.
Every other net keeps its wires exactly, the 308 clock trunks on the
clock_trunk rule among them. OpenROAD's detailed_route on a routed block
moves neighbouring nets, and it widens a trunk read back from the database
to the rule and then rips it up, so the changed nets are routed in a
scratch session of their own.

In that session every unlisted net is special wiring, which the router
treats as fixed. The listed nets are regular nets without wiring. A
listed net that only gains pins cannot keep its wiring: the global router
takes a net with wiring as routed and gives it no guides, and the detailed
router then leaves its new pins open without reporting a violation (run
29e). The edit places each new cell where the router's preferred access
point of each of its pins is clear of held Metal2. The
session is read from DEF. Once they are routed, the listed nets' wiring
lines are put into the patched DEF, and no other line of it changes.

The router was seen to read a special path segment half its width longer
at each end than the DEF draws it, with any extension in the DEF ignored,
and a RECT as a path along its longer side. Each held segment and patch is
therefore written as a path drawn short by half its width at both ends,
so that the router sees the rectangle the regular wire covers. A path
needs an even width below its length, so a square or a rectangle of odd
width is written as two such paths, overlapping, along its two edges.
Written at their true length, the held wires of the gcd trial below stood
0.1 um too long to the router, and three Metal2 spacing faults against
them were still left when the run was stopped after 62 iterations.

2. Scripts
==========

The scripts below run in this order. The Python scripts use no package
outside the standard library, and check_held.py runs in OpenROAD's Python.

=====================  ==========================================  ==========================
Script                 Input                                       Output
=====================  ==========================================  ==========================
hold_nets.py           technology LEF, patched DEF, net list       held DEF
check_held.py          patched DEF, held DEF, LEFs                 SAME or DIFFER
route_changed.tcl      $FLOW_BUILD/eco_held.def                    eco_routed.def, DRC report
splice_routes.py       patched DEF, routed DEF, net list           result DEF
compare_routes.py      start DEF, result DEF, net list             SAME or DIFFER
=====================  ==========================================  ==========================

The net list has one net name a line, as the DEF spells it, with or
without its backslashes. def_nets.py holds the DEF section reader that the
other Python scripts share.

3. Use
======

The patched DEF is written from the database after the netlist change,
with the wires of the listed nets removed or left in place, and the start
DEF from the release database. Both come from OpenROAD's write_def. The
commands run from the project root, with FLOW_HOME, PDK_ROOT, FLOW_BUILD
and FLOW_THREADS set as for the flow.

.. code-block:: sh

    lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
    python3 eco/hold_nets.py $lef/sg13g2_tech.lef patched.def nets.txt $FLOW_BUILD/eco_held.def
    openroad -python -exit -no_splash eco/check_held.py patched.def $FLOW_BUILD/eco_held.def \
        $lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef $memory_lefs
    openroad -exit -no_init -no_splash -threads $FLOW_THREADS eco/route_changed.tcl
    python3 eco/splice_routes.py patched.def $FLOW_BUILD/eco_routed.def nets.txt result.def
    python3 eco/compare_routes.py start.def result.def nets.txt

route_changed.tcl reads the LEFs through load.tcl, sets the routing
layers and layer adjustments of the global route stage, and runs
global_route and detailed_route. The router builds the pin access itself,
so pin_access is not run first (on fdn_core it took about 50 s each
time). It writes eco_congestion.rpt and eco_route_drc.rpt beside the
routed DEF, and it stops with an error when the DRC report lists a
violation. Every script
exits 0 on success. hold_nets.py and splice_routes.py exit 2 on anything
they do not handle, and the two checks exit 1 on a difference.

The result DEF is streamed to GDS as the flow's GDS step does, with the
KLayout technology file written beside the DEF, because the technology
file names its LEFs relative to the DEF's folder and the vias are lost
otherwise.

4. Results
==========

The trials below used 4 threads. The gcd design of the ORFS examples was
built for ihp-sg13g2, and its routed database before metal fill was used
(5_3_fillcell.odb). For fdn_core, the release 1.0 final database
(6_final.odb) was used. In each trial the listed nets were
unrouted in OpenROAD and written as the patched DEF, and the start DEF was
written from the same database. The fdn_core start DEF streamed to GDS
the same as the flow's 6_final.gds, record by record.

Two sets of nets were routed on fdn_core. The west set holds the 20 signal
nets of two to six pins nearest to (200, 1400) um in the west strip and
the clock leaf net nearest to it (clknet_leaf_167). The trunk set holds
the 20 signal nets whose Metal4 or Metal5 wires ran nearest to a clock
trunk, 0.44 to 0.54 um from it.

=================================  ==============  ================  ==========================
Item                               gcd             fdn_core, west    fdn_core, beside trunks
=================================  ==============  ================  ==========================
Nets routed                        10              21                20
Of them                            clknet_0_clk    clknet_leaf_167   signal nets only
                                   on CTS_NDR_0
Nets held                          420             83,065            83,066
hold_nets.py                       0.3 s           9 s, 0.4 GB       13 s, 0.4 GB
check_held.py                      SAME, 1 s       SAME, 41 s        SAME, 40 s
route_changed.tcl                  14 s, 0.6 GB    75 s, 3.8 GB      140 s, 3.8 GB
Violations after each iteration    2, 0            0                 104, 42, 22, 1, 1, 0
DRC report                         empty           empty             empty
compare_routes.py                  SAME, 422 nets  SAME, 83,067      SAME, 83,068
Read back, nets without wiring     0               0                 0
check_antennas                     0               0                 0
KLayout minimal deck               same markers    same markers      same markers
=================================  ==============  ================  ==========================

The KLayout deck ran on the whole gcd layout, where 12 of the 13 markers
are density and metal fill rules and one is a Metal1 spacing marker, on a
121 x 127 um clip of fdn_core around the west set, and on the whole
fdn_core layout of the trunk set (29 minutes), where all 200 markers are
density and metal fill rules. The markers were the same before and after
the ECO route in each. A trial of the west set
on the routed database of the same build before its ECO stage
(5_route.odb) gave the same results, in 86 s.

In the trunk set, four new wire edges came within the rule's 0.42 um of a
trunk shape, 0.22 um at the closest, each beside one of the trunk's 0.2 um
wide patches on Metal2 or Metal3. The start DEF itself has 78 such
edge pairs between other nets and trunk shapes on those two layers.

Each check was seen to fail. compare_routes.py reported DIFFER with the
net named when one point of an unlisted net was moved by hand, and when
a listed net was left without wiring. check_held.py reported DIFFER when
one held path was drawn 2 nm long. hold_nets.py refused a net with MASK,
with SHIELDNET, with VIRTUAL, with a diagonal segment and with an unknown
via, and a DEF with metal fill.

5. Limits
=========

The following are refused by hold_nets.py, with the net named: MASK,
STYLE, VIRTUAL (which OpenROAD's DEF reader refuses too), via
orientations, SHIELDNET, NOSHIELD, MUSTJOIN, VPIN, SUBNET,
PROPERTY and the other net attributes besides USE, SOURCE, WEIGHT and
NONDEFAULTRULE, a rule with WIREEXT, diagonal segments, segments of no
length and rectangles 2 nm wide or less. None of these was met on
fdn_core or gcd.

A DEF with metal fill is refused too. The router does not see FILLS, and
in a gcd trial with its fill left in, three Metal4 segments of the new
clknet_0_clk route crossed fill shapes. fdn_core carries no metal fill
in its database.

The held trunks are special wiring without their rule, so a new wire is
kept only the spacing table's distance from a trunk (0.21 to 0.24 um
beside a 0.4 um wire, by run length), not the rule's 0.42 um. The gaps
between the listed nets and the trunks must be checked on the result.

DRT-1231 (a pin without an access point) did not occur in any trial. The
scratch session of fdn_core needs 3.8 GB whatever the number of listed
nets, and its run time grows with the router iterations that the listed
nets need.
