Clock trunk report of route_09
==============================

``make trunk-report`` (report of commit c967fb5 and later) on the final DEF
of route_09, the layout of the flow's defaults from commit 457ab14 on
(route_08b with the clock trunk ECO, runs/route_09_trunk_eco.rst). The
whole run of a39f189 rebuilt the same final DEF, byte for byte. The full
report lists every pin access and every trunk segment (about 55,000
lines); below are the first lines of each section, one pin access that the
ECO stacked, one exception of each kind and the summary. The layer rules
are those of runs/trunk_report.rst. The report fails, as the requirement
is no exception.

Pin accesses, first lines::

    net                                      pin                                                layers           length um  above
    axi_clk                                  PIN axi_clk                                        Metal4               0.000  trunk on Metal4
    axi_clk                                  clkbuf_0_axi_clk/A                                 Metal1-Metal5        1.660  trunk on Metal5
    clknet_0_axi_clk                         clkbuf_0_axi_clk/X                                 Metal1-Metal4        1.040  trunk on Metal4
    clknet_0_axi_clk                         clkbuf_2_0__f_axi_clk/A                            Metal1-Metal4        1.040  trunk on Metal4
    clknet_0_axi_clk                         clkbuf_2_1__f_axi_clk/A                            Metal1-Metal5        1.560  trunk on Metal5

A pin access that the ECO stacked: ``clkbuf_leaf_0_u_engine__003015_/A``
now climbs from Metal1 to Metal4 in one place, with a Metal3 landing patch
of 0.72 um, and meets the trunk through a double-width Metal4 piece of
0.88 um along the old lateral run::

    clknet_0_u_engine__003015_               clkbuf_leaf_0_u_engine__003015_/A                  Metal1-Metal4        1.140  trunk on Metal4
    clknet_0_u_engine__003015_               access     Metal3   patch  0.210   0.215   0.210     0.720  (3110.735 1139.355) (3111.455 1139.565)
    clknet_0_u_engine__003015_               trunk      Metal4   wire   0.400   0.560   0.210     0.880  (3110.680 1139.260) (3111.560 1139.660)

Exceptions, one of each kind::

    EXCEPTION clknet_2_0__f_axi_clk Metal4 width 0.200 spacing >0.84 at (1578.620 2183.060) (1578.820 2184.310): width
    EXCEPTION clknet_0_core_clk Metal3 width 0.200 spacing 0.640 at (1821.260 1260.320) (1821.700 1260.520): layer, nearest shape (1808.710 1259.480) (1823.620 1259.680)
    EXCEPTION clknet_0_u_engine_u_message_ring__00770_ Metal5 width 0.200 spacing 0.215 at (3351.260 744.980) (3351.460 745.675): width, spacing, nearest shape (3349.115 744.350) (3351.045 744.970)
    EXCEPTION clknet_0_u_engine_u_message_ring__00786_ Metal5 width 0.400 spacing 0.419 at (1162.360 248.020) (1162.760 248.780): spacing, nearest shape (1162.915 249.170) (1164.845 249.790)

The first is a taper left at default width, the second one piece of a
lateral run on Metal3 that the ECO left (its Metal4 piece would come
0.18 um from another net's Metal4 wire on the next track, and a Metal5
piece would lie on a signal wire's row), the third a single-width
Metal5 piece too close to another net, the fourth a double-width wire
1 nm short of the trunk spacing.

Summary::

    trunk nets in the DEF: 1563, 0 without routed wire
    trunk segments: 39734, 554077.2 um
    trunk pin accesses: 7253, 16319 segments, 8358.8 um; 103 lateral run on Metal2, 558 lateral run on Metal3, 6592 reach the trunk
    trunk wires on Metal4/Metal5: 21865 segments, 542353.2 um, within the rule
    narrow pieces judged as the double-width wire they belong to: 48 patches touching one, 88 wire pieces lying wholly inside the wires and their via pads
    trunk exceptions by layer: 1242 segments, 1765.7 um
    trunk exceptions by width: 286 segments, 1457.4 um
    trunk exceptions by spacing: 132 segments, 373.4 um
    trunk exceptions: 1550 segments, 3365.3 um
    FAIL: 1550 trunk segment(s) are exceptions (layer 1242, width 286, spacing 132)
