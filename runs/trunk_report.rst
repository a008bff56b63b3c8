Clock trunk report of route_06
==============================

``make trunk-report`` of commit c967fb5 and later, on the final DEF of the
whole run of c9800a1 (route_06, the layout handed over). The full report
lists every pin access and every trunk segment (about 53,500 lines); below are its layer table,
the first lines of each section and its summary. The report fails, as
the requirement is no exception.

Layer rules (um)::

    layer      default width  trunk width  min spacing  trunk spacing  landing length
    Metal1             0.160            -        0.180              -           0.562
    Metal2             0.200            -        0.210              -           0.720
    Metal3             0.200            -        0.210              -           0.720
    Metal4             0.200        0.400        0.210          0.420           0.720
    Metal5             0.200        0.400        0.210          0.420           0.720
    TopMetal1          1.640            -        1.640              -               -
    TopMetal2          2.000            -        2.000              -               -

Pin accesses, first lines::

    net                                      pin                                                layers           length um  above
    axi_clk                                  PIN axi_clk                                        Metal4               0.000  trunk on Metal4
    axi_clk                                  clkbuf_0_axi_clk/A                                 Metal1               0.000  lateral run on Metal2
    clknet_0_axi_clk                         clkbuf_0_axi_clk/X                                 Metal1-Metal2        0.520  lateral run on Metal3
    clknet_0_axi_clk                         clkbuf_2_0__f_axi_clk/A                            Metal1               0.000  lateral run on Metal2
    clknet_0_axi_clk                         clkbuf_2_1__f_axi_clk/A                            Metal1-Metal4        1.040  trunk on Metal4
    clknet_0_axi_clk                         clkbuf_2_2__f_axi_clk/A                            Metal1-Metal2        0.520  lateral run on Metal3
    clknet_0_axi_clk                         clkbuf_2_3__f_axi_clk/A                            Metal1-Metal5        1.560  trunk on Metal5
    clknet_0_axi_clk                         clkbuf_2_4__f_axi_clk/A                            Metal1-Metal4        1.040  trunk on Metal4

Segments, first lines, and two taper pieces judged as the wire they lie
in::

    net                                      class      layer    kind   width spacing LEF min length um  rectangle um  reasons
    axi_clk                                  trunk      Metal5   wire   0.400   0.450   0.210   112.240  (1728.280 2340.880) (1840.520 2341.280)
    axi_clk                                  trunk      Metal5   wire   0.400   >0.84   0.210    66.640  (1840.120 2340.040) (1906.760 2340.440)
    axi_clk                                  trunk      Metal5   wire   0.400   0.540   0.210    27.760  (1700.920 2332.900) (1728.680 2333.300)
    clknet_0_u_engine__002997_               trunk      Metal5   wire   0.200   0.499   0.210     0.305  (2752.700 1951.220) (2753.005 1951.420)  inside
    clknet_0_u_engine__003021_               trunk      Metal5   wire   0.200   0.480   0.210     0.345  (3048.860 1410.680) (3049.205 1410.880)  inside

Exceptions, one of each kind::

    EXCEPTION axi_clk Metal4 width 0.200 spacing >0.84 at (1906.460 2355.140) (1906.660 2356.300): width
    EXCEPTION axi_clk Metal3 width 0.200 spacing 0.640 at (1698.620 2213.720) (1700.740 2213.920): layer, nearest shape (1698.140 2212.880) (1704.580 2213.080)
    EXCEPTION clknet_0_u_engine_u_message_ring__00770_ Metal5 width 0.200 spacing 0.215 at (3351.260 744.980) (3351.460 745.675): width, spacing, nearest shape (3349.115 744.350) (3351.045 744.970)

Summary::

    trunk nets: 1563 (core_clk 1556, axi_clk 7)
    trunk nets in the DEF: 1563, 0 without routed wire
    trunk segments: 37982, 550792.7 um
    trunk pin accesses: 7252, 12114 segments, 6225.7 um; 898 lateral run on Metal2, 2117 lateral run on Metal3, 4237 reach the trunk
    trunk wires on Metal4/Metal5: 17619 segments, 524712.8 um, within the rule
    narrow pieces judged as the double-width wire they belong to: 21 patches touching one, 681 wire pieces lying wholly inside the wires and their via pads
    trunk exceptions by layer: 7211 segments, 17016.5 um
    trunk exceptions by width: 1025 segments, 2753.7 um
    trunk exceptions by spacing: 175 segments, 680.0 um
    trunk exceptions: 8249 segments, 19854.1 um
    FAIL: 8249 trunk segment(s) are exceptions (layer 7211, width 1025, spacing 175)

The first exception is the taper at the ``axi_clk`` pin, the second a
lateral run on Metal3 at a tree cell's pin access, the third a
single-width Metal5 piece too close to another net. The causes and the
three attempts to remove them are in runs/route_06_trunk_trial.rst and
runs/route_07_trunk_attempts.rst.
