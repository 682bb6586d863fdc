Clock tree of release 1.0, stage by stage
=========================================

The clock tree of release 1.0 is to be replaced by a planned tree. Before that, the release's tree was measured on
the databases of the release build (a clone at tag ``release-1.0``) with two report scripts that will be run again on
the new tree. ``scripts/clock_report_run.tcl`` loads a database through ``flow/load.tcl`` with the slow and fast
corners, the func constraints and propagated clocks, loads parasitics and calls ``clock_report`` from
``scripts/clock_report.tcl``. A flow stage can source the second file after its own timing setup and call the same
procedure. ``scripts/power_groups.py`` splits the sign-off's power run by group.

.. list-table::
   :header-rows: 1

   * - Database
     - Stage
     - Parasitics (``CLOCK_REPORT_PARASITICS``)
   * - ``build/bte/5_1_cts.odb``
     - Tree
     - Placement estimates (``placement``)
   * - ``build/bte/6_1_grt.odb``
     - Global route, after its repair
     - Global-route estimates from the guides stored in the database (``global_route``)
   * - ``build/bte/6_2_route.odb``
     - Detailed route, before the ECO rounds
     - SPEF of the first ECO round, extracted from this database (``build/bte/eco_round_1/parasitics``)
   * - ``build/bte/6_final.odb``
     - Final
     - SPEF of the sign-off (``build/signoff/bte/parasitics``)

.. code-block:: text

   CLOCK_REPORT_DB=build/bte/6_final.odb CLOCK_REPORT_PARASITICS=build/signoff/bte/parasitics \
     CLOCK_REPORT_PINS=6_final_pins.txt openroad -no_init -threads 4 -exit scripts/clock_report_run.tcl
   python3 scripts/power_groups.py build/signoff/bte/power

``SLOW_LIBS`` and ``FAST_LIBS`` were set as ``flow/Makefile`` exports them. Each report took about a minute with
four threads.

Arrivals and the layout check
-----------------------------

The report reads the arrival of ``clk`` at all 7,447 clock pins (7,436 registers and the ``A_CLK`` pins of the 11
SRAMs) from ``::clock_arrival::latencies``, which gives each pin's arrival midway between early and late. The
layout check reads something else. It takes the latest rising arrival at each pin, with the late derate of 5%, so
its insertion and skew are late figures. The report therefore prints both, and its late figures on the final
database equal those of the release's layout check (``release_pass.rst``):

.. code-block:: text

   overall (ns)             pins    min   mean    max   skew
   slow, midway             7447  2.196  2.279  2.699  0.503
   fast, midway             7447  0.981  1.037  1.359  0.378
   slow, late               7447  2.306  2.392  2.834  0.528
   fast, late               7447  1.030  1.089  1.427  0.397
   clock_report: slow late: insertion 2.834 ns, skew 0.528 ns, earliest lms.fifo_entry[5].stored[43]$_DFF_P_/CLK, latest lms.taps_q.macro/A_CLK
   clock_report: fast late: insertion 1.427 ns, skew 0.397 ns, earliest passthrough.west_data[157]$_DFF_P_/CLK, latest lms.taps_q.macro/A_CLK

At the slow corner the midway insertion is 0.135 ns below the late one and the midway skew 0.025 ns below. Note that
``clock_window.rst`` calls its midway figures the layout check's reading, which they are not. The midway figures
equal the flow's own. The tree stage printed ``insertion 2.066 to 2.525 ns, mean 2.211 ns`` on placement estimates,
and the first ECO round planned from a latest pin of 2.795 ns, as the report gives on the same databases.

Regions are taken in this order. An ``A_CLK`` pin is the region ``sram``. A register in a fence (``pilot``,
``steering``, ``apb``, ``tap``, ``passthrough_west``, ``passthrough_east`` or a read strip ``read:<macro>``) belongs to
that fence. Every other register belongs to its channel by the height of its clock pin: tracking at 1,080 um or
more, the spine from 597 um, and training below. The APB fence holds only ``pclk`` registers, so it has no row
below. The level of a pin counts the cells on its path from the port, the root buffer ``clk_root`` and the clock
gates included.

Global-route parasitics
-----------------------

Global-route parasitics can be loaded from the saved database, but not from the guide file. With
``read_guides build/bte/6_1_grt.guide`` ahead of ``estimate_parasitics -global_routing`` the tool printed

.. code-block:: text

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

and then estimated without an error, but ``clknet_0_clk`` carried no wire capacitance (0.062 pF without the file)
and ``clknet_2_2_0_clk_regs`` 0.055 pF (0.178 pF without it). The arrivals came out at 1.587 to 2.030 ns at the slow
corner, below even the placement estimates. Without ``read_guides``, ``estimate_parasitics -global_routing`` uses the
guides that the global-route stage stored in the database. On ``6_1_grt.odb`` that session gave setup +0.056 ns at
the slow corner and hold +0.037 ns at the fast corner, the stage's own closing figures in its log, so these are the
stage's parasitics. The driver therefore never reads the guide file. It stops with an error on a database that holds
no global routes, and ``CLOCK_REPORT_GUIDE``, when set, only gets a note that it was not read.

Arrivals by region
------------------

Arrivals of ``clk`` at the slow corner, midway, as minimum / mean / maximum in ns:

.. list-table::
   :header-rows: 1

   * - Region
     - Pins
     - Tree
     - Global route
     - Detailed route
     - Final
   * - ``tracking``
     - 1,987
     - 2.107 / 2.210 / 2.421
     - 2.007 / 2.121 / 2.339
     - 2.016 / 2.143 / 2.545
     - 2.199 / 2.279 / 2.544
   * - ``spine``
     - 1,428
     - 2.097 / 2.226 / 2.525
     - 1.994 / 2.149 / 2.428
     - 2.038 / 2.181 / 2.501
     - 2.197 / 2.275 / 2.499
   * - ``training``
     - 2,898
     - 2.121 / 2.204 / 2.341
     - 2.000 / 2.114 / 2.275
     - 2.016 / 2.126 / 2.449
     - 2.196 / 2.253 / 2.447
   * - ``pilot``
     - 57
     - 2.184 / 2.192 / 2.210
     - 2.090 / 2.104 / 2.115
     - 2.109 / 2.130 / 2.168
     - 2.235 / 2.258 / 2.289
   * - ``steering``
     - 38
     - 2.134 / 2.346 / 2.421
     - 2.036 / 2.248 / 2.305
     - 2.046 / 2.238 / 2.293
     - 2.206 / 2.266 / 2.294
   * - ``tap``
     - 48
     - 2.164 / 2.219 / 2.326
     - 2.067 / 2.187 / 2.339
     - 2.191 / 2.392 / 2.609
     - 2.243 / 2.413 / 2.609
   * - ``passthrough_west``
     - 194
     - 2.112 / 2.210 / 2.271
     - 2.000 / 2.143 / 2.252
     - 2.105 / 2.198 / 2.286
     - 2.199 / 2.312 / 2.505
   * - ``passthrough_east``
     - 194
     - 2.164 / 2.219 / 2.338
     - 2.067 / 2.155 / 2.293
     - 2.191 / 2.326 / 2.498
     - 2.204 / 2.332 / 2.496
   * - ``read:angle_loop.state_memory.macro``
     - 64
     - 2.098 / 2.177 / 2.229
     - 1.987 / 2.073 / 2.138
     - 2.072 / 2.143 / 2.216
     - 2.206 / 2.262 / 2.317
   * - ``read:beam_banks.banks[0].sram.macro``
     - 64
     - 2.122 / 2.139 / 2.231
     - 2.011 / 2.030 / 2.143
     - 2.022 / 2.042 / 2.160
     - 2.275 / 2.285 / 2.301
   * - ``read:beam_banks.banks[1].sram.macro``
     - 64
     - 2.215 / 2.244 / 2.263
     - 2.130 / 2.213 / 2.323
     - 2.194 / 2.374 / 2.573
     - 2.243 / 2.385 / 2.572
   * - ``read:beam_banks.banks[2].sram.macro``
     - 64
     - 2.118 / 2.201 / 2.240
     - 2.074 / 2.133 / 2.160
     - 2.161 / 2.194 / 2.240
     - 2.200 / 2.248 / 2.334
   * - ``read:beam_banks.banks[3].sram.macro``
     - 64
     - 2.193 / 2.221 / 2.252
     - 2.128 / 2.229 / 2.296
     - 2.178 / 2.417 / 2.553
     - 2.233 / 2.438 / 2.551
   * - ``read:capture.capture_a.macro``
     - 48
     - 2.110 / 2.171 / 2.254
     - 2.006 / 2.137 / 2.262
     - 2.060 / 2.229 / 2.443
     - 2.199 / 2.302 / 2.443
   * - ``read:capture.capture_b.macro``
     - 48
     - 2.209 / 2.231 / 2.242
     - 2.216 / 2.328 / 2.403
     - 2.405 / 2.557 / 2.658
     - 2.404 / 2.555 / 2.656
   * - ``read:lms.taps_i.macro``
     - 48
     - 2.125 / 2.172 / 2.201
     - 2.020 / 2.176 / 2.267
     - 2.066 / 2.227 / 2.321
     - 2.201 / 2.280 / 2.323
   * - ``read:lms.taps_q.macro``
     - 48
     - 2.250 / 2.265 / 2.279
     - 2.241 / 2.361 / 2.402
     - 2.428 / 2.576 / 2.621
     - 2.426 / 2.573 / 2.617
   * - ``read:monopulse.reciprocal_table.macro``
     - 16
     - 2.205 / 2.229 / 2.238
     - 2.099 / 2.123 / 2.131
     - 2.139 / 2.168 / 2.179
     - 2.270 / 2.294 / 2.312
   * - ``read:tap_sender.rounded_taps.macro``
     - 64
     - 2.173 / 2.228 / 2.323
     - 2.175 / 2.232 / 2.337
     - 2.361 / 2.465 / 2.591
     - 2.359 / 2.463 / 2.591
   * - ``sram``
     - 11
     - 2.066 / 2.174 / 2.465
     - 1.966 / 2.134 / 2.571
     - 1.965 / 2.240 / 2.795
     - 2.205 / 2.325 / 2.699
   * - All
     - 7,447
     - 2.066 / 2.211 / 2.525
     - 1.966 / 2.131 / 2.571
     - 1.965 / 2.165 / 2.795
     - 2.196 / 2.279 / 2.699

The same at the fast corner:

.. list-table::
   :header-rows: 1

   * - Region
     - Pins
     - Tree
     - Global route
     - Detailed route
     - Final
   * - ``tracking``
     - 1,987
     - 0.956 / 1.014 / 1.099
     - 0.923 / 0.984 / 1.175
     - 0.905 / 0.975 / 1.263
     - 0.994 / 1.031 / 1.261
   * - ``spine``
     - 1,428
     - 0.938 / 1.018 / 1.164
     - 0.897 / 0.996 / 1.137
     - 0.921 / 0.990 / 1.202
     - 0.981 / 1.029 / 1.200
   * - ``training``
     - 2,898
     - 0.959 / 1.024 / 1.086
     - 0.924 / 0.988 / 1.115
     - 0.916 / 0.970 / 1.172
     - 0.983 / 1.023 / 1.171
   * - ``pilot``
     - 57
     - 0.986 / 0.990 / 0.997
     - 0.957 / 0.965 / 0.970
     - 0.951 / 0.963 / 0.976
     - 1.004 / 1.016 / 1.026
   * - ``steering``
     - 38
     - 0.974 / 1.070 / 1.103
     - 0.941 / 1.033 / 1.056
     - 0.924 / 1.005 / 1.025
     - 0.990 / 1.016 / 1.026
   * - ``tap``
     - 48
     - 1.022 / 1.041 / 1.081
     - 1.003 / 1.074 / 1.148
     - 1.036 / 1.150 / 1.257
     - 1.062 / 1.158 / 1.256
   * - ``passthrough_west``
     - 194
     - 0.958 / 0.995 / 1.026
     - 0.919 / 0.978 / 1.054
     - 0.952 / 0.982 / 1.025
     - 0.981 / 1.024 / 1.103
   * - ``passthrough_east``
     - 194
     - 1.026 / 1.050 / 1.099
     - 1.003 / 1.055 / 1.124
     - 1.036 / 1.114 / 1.190
     - 1.044 / 1.116 / 1.189
   * - ``read:angle_loop.state_memory.macro``
     - 64
     - 0.946 / 0.980 / 1.007
     - 0.908 / 0.943 / 0.979
     - 0.927 / 0.964 / 0.998
     - 0.992 / 1.013 / 1.037
   * - ``read:beam_banks.banks[0].sram.macro``
     - 64
     - 0.963 / 0.972 / 1.012
     - 0.925 / 0.935 / 0.983
     - 0.911 / 0.918 / 0.973
     - 1.014 / 1.019 / 1.026
   * - ``read:beam_banks.banks[1].sram.macro``
     - 64
     - 1.019 / 1.058 / 1.083
     - 0.985 / 1.098 / 1.196
     - 0.998 / 1.145 / 1.281
     - 1.050 / 1.149 / 1.280
   * - ``read:beam_banks.banks[2].sram.macro``
     - 64
     - 0.963 / 0.995 / 1.015
     - 0.972 / 0.989 / 1.015
     - 0.967 / 1.000 / 1.047
     - 0.989 / 1.022 / 1.088
   * - ``read:beam_banks.banks[3].sram.macro``
     - 64
     - 1.010 / 1.031 / 1.064
     - 0.980 / 1.104 / 1.174
     - 0.983 / 1.167 / 1.264
     - 1.034 / 1.175 / 1.263
   * - ``read:capture.capture_a.macro``
     - 48
     - 0.953 / 0.982 / 1.024
     - 0.917 / 1.004 / 1.106
     - 0.927 / 1.025 / 1.141
     - 0.982 / 1.054 / 1.136
   * - ``read:capture.capture_b.macro``
     - 48
     - 1.052 / 1.058 / 1.064
     - 1.112 / 1.208 / 1.267
     - 1.177 / 1.279 / 1.343
     - 1.175 / 1.277 / 1.341
   * - ``read:lms.taps_i.macro``
     - 48
     - 0.968 / 1.007 / 1.030
     - 0.930 / 1.061 / 1.134
     - 0.933 / 1.045 / 1.108
     - 0.987 / 1.065 / 1.104
   * - ``read:lms.taps_q.macro``
     - 48
     - 1.066 / 1.093 / 1.104
     - 1.128 / 1.236 / 1.269
     - 1.186 / 1.296 / 1.321
     - 1.185 / 1.294 / 1.318
   * - ``read:monopulse.reciprocal_table.macro``
     - 16
     - 0.999 / 1.002 / 1.008
     - 0.965 / 0.973 / 0.976
     - 0.966 / 0.975 / 0.979
     - 1.021 / 1.028 / 1.035
   * - ``read:tap_sender.rounded_taps.macro``
     - 64
     - 1.006 / 1.032 / 1.079
     - 1.067 / 1.095 / 1.146
     - 1.142 / 1.184 / 1.245
     - 1.140 / 1.182 / 1.244
   * - ``sram``
     - 11
     - 0.937 / 0.995 / 1.182
     - 0.903 / 1.013 / 1.337
     - 0.877 / 1.039 / 1.403
     - 0.984 / 1.073 / 1.359
   * - All
     - 7,447
     - 0.937 / 1.020 / 1.182
     - 0.897 / 0.996 / 1.337
     - 0.877 / 0.990 / 1.403
     - 0.981 / 1.037 / 1.359

Minimum / mean / maximum and skew over all 7,447 pins (ns):

.. list-table::
   :header-rows: 1

   * - Database
     - Slow, midway
     - Slow, late
     - Fast, midway
     - Fast, late
   * - Tree
     - 2.066 / 2.211 / 2.525, 0.460
     - 2.169 / 2.322 / 2.652, 0.483
     - 0.937 / 1.020 / 1.182, 0.246
     - 0.983 / 1.071 / 1.241, 0.258
   * - Global route
     - 1.966 / 2.131 / 2.571, 0.606
     - 2.064 / 2.237 / 2.700, 0.636
     - 0.897 / 0.996 / 1.337, 0.440
     - 0.942 / 1.046 / 1.404, 0.462
   * - Detailed route
     - 1.965 / 2.165 / 2.795, 0.830
     - 2.064 / 2.274 / 2.935, 0.872
     - 0.877 / 0.990 / 1.403, 0.526
     - 0.921 / 1.040 / 1.473, 0.552
   * - Final
     - 2.196 / 2.279 / 2.699, 0.503
     - 2.306 / 2.392 / 2.834, 0.528
     - 0.981 / 1.037 / 1.359, 0.378
     - 1.030 / 1.089 / 1.427, 0.397

Arrivals by level
-----------------

Pins and minimum / mean / maximum arrival at the slow corner, midway (ns). The ECO rounds put buf_4 paddings ahead of
early leaves, which added one or two levels to many pins of the final database.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Global route
     - Detailed route
     - Final
   * - 12
     - 104 at 2.121 / 2.137 / 2.192
     - 104 at 2.000 / 2.016 / 2.038
     - 104 at 2.016 / 2.051 / 2.087
     -
   * - 13
     - 3,012 at 2.129 / 2.210 / 2.288
     - 3,012 at 2.019 / 2.113 / 2.206
     - 3,012 at 2.031 / 2.133 / 2.238
     - 174 at 2.200 / 2.213 / 2.237
   * - 14
     - 1,925 at 2.066 / 2.169 / 2.280
     - 1,925 at 1.966 / 2.112 / 2.403
     - 1,925 at 1.965 / 2.179 / 2.658
     - 3,288 at 2.199 / 2.284 / 2.656
   * - 15
     - 2,025 at 2.101 / 2.230 / 2.353
     - 2,025 at 2.013 / 2.155 / 2.339
     - 2,025 at 2.039 / 2.187 / 2.609
     - 1,720 at 2.196 / 2.267 / 2.699
   * - 16
     - 351 at 2.142 / 2.341 / 2.465
     - 351 at 2.041 / 2.263 / 2.571
     - 351 at 2.054 / 2.262 / 2.795
     - 2,189 at 2.201 / 2.284 / 2.505
   * - 17
     - 30 at 2.420 / 2.449 / 2.525
     - 30 at 2.337 / 2.365 / 2.428
     - 30 at 2.330 / 2.355 / 2.404
     - 75 at 2.255 / 2.324 / 2.407
   * - 18
     -
     -
     -
     - 1 at 2.310 / 2.310 / 2.310

Estimates against the routed tree
---------------------------------

The clock network of ``clk`` holds the same 3,106 cells from the tree stage through detailed routing, so the global-route
and placement estimates can be compared pin by pin with the routed, extracted arrivals of ``6_2_route.odb``. Offsets
are routed minus estimated, midway, in ns:

.. list-table::
   :header-rows: 1

   * - Region
     - Pins
     - Slow, mean
     - Slow, latest
     - Fast, mean
     - Fast, latest
   * - ``tracking``
     - 1,987
     - +0.023
     - +0.206
     - -0.009
     - +0.087
   * - ``spine``
     - 1,428
     - +0.031
     - +0.073
     - -0.006
     - +0.065
   * - ``training``
     - 2,898
     - +0.013
     - +0.174
     - -0.018
     - +0.058
   * - ``pilot``
     - 57
     - +0.026
     - +0.053
     - -0.001
     - +0.006
   * - ``steering``
     - 38
     - -0.010
     - -0.012
     - -0.028
     - -0.031
   * - ``tap``
     - 48
     - +0.205
     - +0.270
     - +0.076
     - +0.109
   * - ``passthrough_west``
     - 194
     - +0.055
     - +0.034
     - +0.003
     - -0.028
   * - ``passthrough_east``
     - 194
     - +0.171
     - +0.204
     - +0.059
     - +0.066
   * - Read strips
     - 592
     - +0.127
     - +0.255
     - +0.034
     - +0.074
   * - ``sram``
     - 11
     - +0.106
     - +0.224
     - +0.027
     - +0.065
   * - All
     - 7,447
     - +0.035
     - +0.224
     - -0.006
     - +0.065

.. code-block:: text

   skew slow midway  estimate 0.606  routed 0.830  offset +0.224
   skew slow late    estimate 0.636  routed 0.872  offset +0.236
   skew fast midway  estimate 0.440  routed 0.526  offset +0.086
   skew fast late    estimate 0.462  routed 0.552  offset +0.090
   pin offsets slow: min -0.024 p5 -0.010 median +0.018 p95 +0.185 max +0.289; above +0.2 ns: 282
   pin offsets fast: min -0.043 p5 -0.029 median -0.014 p95 +0.063 max +0.114; above +0.2 ns: 0

The global-route estimate holds the bulk of the tree. The median pin arrives 0.018 ns later when routed and the
mean 0.035 ns later. It misses the tail by up to 0.29 ns at the slow corner, and the slow skew grows from 0.606 to
0.830 ns. The offset lies under the clock nets that cross a macro row (listed below). The 3,307 pins below none of
those nets arrive at most 0.069 ns later than estimated and no later than 2.258 ns. The 4,140 pins below one of them
arrive up to 0.289 ns later, and all 227 routed pins later than 2.465 ns are among them. The largest share hangs
below ``clknet_2_2_0_clk_regs``, which spans 1,150 um across bank D (``beam_banks.banks[3]``) and the rounded-tap
macro. Its 631 pins arrive 0.194 ns later on average, the latest at 2.795 ns, and the pins of its leaves across
capture B (``clknet_6_40__leaf_clk_regs`` to ``clknet_6_42__leaf_clk_regs``) 0.22 to 0.25 ns later. The regions with the largest offsets are the read strips of the rounded-tap macro (+0.233 ns on
average), capture B (+0.229 ns), working taps Q (+0.215 ns) and bank D (+0.187 ns), the tap fence (+0.205 ns) and the
east pass-through stage (+0.171 ns).

The placement estimates of the tree stage do worse. Against them the routed bulk is 0.072 ns earlier at the median
pin, the tail up to 0.429 ns later, and the slow skew grows from 0.460 to 0.830 ns (+0.370 ns midway, +0.389 ns late)
and the fast skew from 0.246 to 0.526 ns.

Clock nets across the macro rows
--------------------------------

A net is listed when its pins (driver and loads) lie both below and above one macro and the net's width overlaps
the macro's. The same 29 nets of ``clk`` are listed at every stage. Half-perimeters are those of the final database.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half-perimeter (um)
     - Macros crossed
   * - ``delaynet_36_clk``
     - 4
     - 765.5
     - ``beam_banks.banks[3].sram``, ``monopulse.reciprocal_table``, ``tap_sender.rounded_taps``
   * - ``clknet_2_3_0_clk``
     - 6
     - 1152.5
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``clknet_leaf_3_clk``
     - 4
     - 818.1
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``clknet_1_0_0_clk_regs``
     - 3
     - 680.7
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``delaynet_4_clk``
     - 4
     - 347.4
     - ``monopulse.reciprocal_table``
   * - ``clknet_2_2_0_clk_regs``
     - 6
     - 1149.9
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``net30654``
     - 2
     - 360.4
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``clknet_4_11_0_clk_regs``
     - 5
     - 506.6
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``clknet_4_9_0_clk_regs``
     - 6
     - 626.3
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``clknet_4_3_0_clk_regs``
     - 5
     - 539.2
     - ``angle_loop.state_memory``
   * - ``clknet_4_2_0_clk_regs``
     - 5
     - 577.7
     - ``capture.capture_a``
   * - ``clknet_4_1_0_clk_regs``
     - 5
     - 502.6
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``clknet_6_52__leaf_clk_regs``
     - 8
     - 415.6
     - ``monopulse.reciprocal_table``
   * - ``clknet_6_44__leaf_clk_regs``
     - 8
     - 844.8
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``net30644``
     - 2
     - 401.4
     - ``capture.capture_b``
   * - ``clknet_6_42__leaf_clk_regs``
     - 8
     - 787.4
     - ``capture.capture_b``
   * - ``clknet_6_41__leaf_clk_regs``
     - 8
     - 503.5
     - ``capture.capture_b``
   * - ``clknet_6_40__leaf_clk_regs``
     - 8
     - 815.5
     - ``capture.capture_b``
   * - ``net30640``
     - 2
     - 430.5
     - ``beam_banks.banks[3].sram``, ``tap_sender.rounded_taps``
   * - ``net30630``
     - 2
     - 336.8
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``clknet_6_15__leaf_clk_regs``
     - 8
     - 543.6
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``clknet_6_14__leaf_clk_regs``
     - 8
     - 716.2
     - ``angle_loop.state_memory``
   * - ``clknet_6_13__leaf_clk_regs``
     - 8
     - 532.3
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``clknet_6_9__leaf_clk_regs``
     - 8
     - 763.8
     - ``capture.capture_a``
   * - ``clknet_6_5__leaf_clk_regs``
     - 8
     - 410.9
     - ``angle_loop.state_memory``, ``beam_banks.banks[2].sram``
   * - ``net30642``
     - 2
     - 276.7
     - ``capture.capture_a``
   * - ``clknet_6_3__leaf_clk_regs``
     - 8
     - 455.4
     - ``capture.capture_a``
   * - ``clknet_6_2__leaf_clk_regs``
     - 9
     - 831.8
     - ``capture.capture_a``
   * - ``clknet_1_0__leaf__119469_``
     - 5
     - 634.4
     - ``tap_sender.rounded_taps``

The tail
--------

The report lists the 20 latest pins of each database with their paths. On the routed database before the ECO rounds:

.. code-block:: text

   clock_report: tail at the slow corner, mean 2.165 ns: 447 pins above 2.365 ns, 227 above 2.465 ns
      2.795  1.403  sram                   lms.taps_q.macro/A_CLK
      2.658  1.343  read:capture.capture_b.macro capture.capture_b.rdata[35]$_DFF_P_/CLK

The ECO rounds lifted the bulk by about 0.11 ns and left 228 pins more than 0.2 ns above the mean and 73 more than
0.3 ns above it (``tail at the slow corner, mean 2.279 ns``).

Clock cells by kind
-------------------

Roles follow the names that the tree stage (``flow/cts.tcl``), the ECO rounds (``flow/eco.tcl``) and the tree builder
give. A tree leaf is a ``clkbuf_*`` buffer whose loads are all clock pins, and a tree branch any other ``clkbuf_*``
buffer. Dummy loads are the builder's ``clkload*`` cells and delay buffers its ``delaybuf_*`` cells. The net repair is
one ``wire*`` buffer of the builder's ``-repair_clock_nets``, between the root buffer and the tree. Both clock
networks are counted.

.. list-table::
   :header-rows: 1

   * - Role
     - Tree, clk
     - Tree, pclk
     - Tree, area (um2)
     - Final, clk
     - Final, pclk
     - Final, area (um2)
   * - SRAM chain
     - 28
     - 0
     - 900
     - 27
     - 0
     - 855
   * - SRAM chain, late buffer
     - 7
     - 0
     - 165
     - 7
     - 0
     - 165
   * - Clock gate
     - 69
     - 2
     - 2,190
     - 69
     - 2
     - 2,190
   * - Clock gate drive
     - 69
     - 2
     - 3,221
     - 69
     - 2
     - 3,221
   * - Dummy load
     - 485
     - 5
     - 7,346
     - 485
     - 5
     - 7,346
   * - Fanout copy
     - 15
     - 0
     - 680
     - 15
     - 0
     - 680
   * - Far-sink buffer
     - 36
     - 0
     - 849
     - 36
     - 0
     - 849
   * - Padding, ECO rounds
     - 0
     - 0
     - 0
     - 1,158
     - 0
     - 16,809
   * - Padding, tree stage
     - 821
     - 0
     - 11,917
     - 821
     - 0
     - 11,917
   * - Root buffer
     - 1
     - 1
     - 91
     - 1
     - 1
     - 91
   * - Tree branch
     - 725
     - 12
     - 33,430
     - 725
     - 12
     - 33,430
   * - Tree delay buffer
     - 42
     - 4
     - 2,087
     - 42
     - 4
     - 2,087
   * - Tree leaf
     - 807
     - 13
     - 19,342
     - 807
     - 13
     - 19,342
   * - Tree net repair
     - 1
     - 0
     - 45
     - 1
     - 0
     - 45
   * - Total
     - 3,106
     - 39
     - 82,263
     - 4,263
     - 39
     - 99,026

The ECO rounds added 1,158 buf_4 paddings (16,809 um2) and took one SRAM chain buffer out. The final clock networks
hold 4,302 cells, which equals the sign-off power run's clock group. By master, in the final database:

.. list-table::
   :header-rows: 1

   * - Master
     - clk
     - pclk
     - Area (um2)
   * - ``sg13g2_buf_16``
     - 941
     - 19
     - 43,546
   * - ``sg13g2_buf_4``
     - 1,979
     - 0
     - 28,726
   * - ``sg13g2_buf_8``
     - 911
     - 13
     - 21,795
   * - ``sg13g2_inv_1``
     - 205
     - 5
     - 1,143
   * - ``sg13g2_inv_16``
     - 1
     - 0
     - 34
   * - ``sg13g2_inv_2``
     - 50
     - 0
     - 363
   * - ``sg13g2_inv_4``
     - 98
     - 0
     - 1,067
   * - ``sg13g2_inv_8``
     - 9
     - 0
     - 163
   * - ``sg13g2_slgcp_1``
     - 69
     - 2
     - 2,190
   * - Total
     - 4,263
     - 39
     - 99,026

Hold and repair buffers
-----------------------

Every buffer and delay cell outside the two clock networks is counted, by the name that it carries. ``hold*`` cells
come from ``repair_timing -hold`` in the repair, test-mode hold, global-route and ECO stages. ``place*``,
``fanout*``, ``wire*``, ``load_slew*`` and ``rebuffer*`` are the resizer's names in the other repairs, and
``eco_long_*`` the long-net buffers of the ECO rounds. ``port_buffer*`` and ``tap_repeater*`` come from the placement
stage, ``tap_wire_*`` from the finish stage's renaming, and the reset tree's buffers from the reset stage. A cell
counts on a port net when an input port reaches its input through buffers and delay cells alone, so the hold cells
on port nets are those of the input ports. The buffers at the output ports count elsewhere. The finish stage renames
the 48 repair buffers along the tap outputs ``tap_wire_*``, which moves them from resizer repair to tap repeaters in
the final database.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Input
     - Detailed route
     - Area (um2)
     - Final
     - Area (um2)
   * - ECO long net
     - Buffers
     - elsewhere
     - 0
     - 0
     - 6
     - 142
   * - ECO long net
     - Buffers
     - port net
     - 0
     - 0
     - 18
     - 425
   * - Hold repair
     - Buffers
     - elsewhere
     - 1
     - 14
     - 1
     - 14
   * - Hold repair
     - Buffers
     - port net
     - 5
     - 36
     - 23
     - 172
   * - Hold repair
     - Delay cells
     - elsewhere
     - 1,153
     - 18,828
     - 1,268
     - 20,706
   * - Hold repair
     - Delay cells
     - port net
     - 300
     - 4,899
     - 284
     - 4,638
   * - Port buffer
     - Buffers
     - elsewhere
     - 274
     - 3,977
     - 274
     - 3,977
   * - Port buffer
     - Buffers
     - port net
     - 316
     - 4,587
     - 316
     - 4,587
   * - Reset tree
     - Buffers
     - elsewhere
     - 333
     - 8,764
     - 333
     - 8,764
   * - Reset tree
     - Buffers
     - port net
     - 7
     - 163
     - 7
     - 163
   * - Resizer repair
     - Buffers
     - elsewhere
     - 5,996
     - 49,045
     - 5,953
     - 47,955
   * - Resizer repair
     - Buffers
     - port net
     - 1,387
     - 10,344
     - 1,387
     - 10,344
   * - Tap repeater
     - Buffers
     - elsewhere
     - 48
     - 1,132
     - 96
     - 2,264
   * - All
     - Buffers
     - elsewhere
     - 6,652
     - 62,932
     - 6,663
     - 63,116
   * - All
     - Buffers
     - port net
     - 1,715
     - 15,130
     - 1,751
     - 15,691
   * - All
     - Delay cells
     - elsewhere
     - 1,153
     - 18,828
     - 1,268
     - 20,706
   * - All
     - Delay cells
     - port net
     - 300
     - 4,899
     - 284
     - 4,638

Power by group
--------------

Power at the typical corner comes from the sign-off's power run of the release on the workload test, with the
sign-off's typical SPEF. All power figures are estimates on the workload's activity, and the SRAMs' rest on their
Liberty models. ``clocks.log`` names the SRAMs as sequential, so they are taken as macros before the sequential group
is counted. The groups then equal the sign-off's own figures (34.92, 40.12, 23.96 and 2.52 mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Clock
     - 4,302
     - 22.750
     - 12.169
     - 0.003
     - 34.922
     - 34.4%
   * - Sequential
     - 7,533
     - 36.924
     - 3.191
     - 0.006
     - 40.121
     - 39.5%
   * - Combinational
     - 262,275
     - 7.036
     - 16.912
     - 0.009
     - 23.957
     - 23.6%
   * - Macro
     - 11
     - 2.512
     - 0.002
     - 0.002
     - 2.515
     - 2.5%
   * - All
     - 274,121
     - 69.222
     - 32.274
     - 0.020
     - 101.515
     - 100.0%

The clock group by master:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Power (mW)
     - Share of clock
   * - ``sg13g2_buf_16``
     - 960
     - 18.534
     - 53.1%
   * - ``sg13g2_buf_4``
     - 1,979
     - 8.320
     - 23.8%
   * - ``sg13g2_buf_8``
     - 924
     - 7.683
     - 22.0%
   * - ``sg13g2_slgcp_1``
     - 71
     - 0.172
     - 0.5%
   * - ``sg13g2_inv_4``
     - 98
     - 0.123
     - 0.4%
   * - ``sg13g2_inv_2``
     - 50
     - 0.031
     - 0.1%
   * - ``sg13g2_inv_1``
     - 210
     - 0.030
     - 0.1%
   * - ``sg13g2_inv_8``
     - 9
     - 0.024
     - 0.1%
   * - ``sg13g2_inv_16``
     - 1
     - 0.005
     - 0.0%

The script stops with an error on a missing file, a line that it cannot parse, or a ``clocks.log`` instance that
``instances.tsv`` does not hold. ``tests/cases/power_truncated`` holds six lines of ``instances.tsv`` and a
``clocks.log`` cut in the middle of its fourth line:

.. code-block:: text

   $ python3 scripts/power_groups.py tests/cases/power_truncated
   power_groups: tests/cases/power_truncated/clocks.log: ends before SCRIPT FINISHED
   (exit status 1)

What was not measured
---------------------

- Arrivals at the typical corner, because the flow loads only the slow and fast corners. The typical figures above
  are power only.
- ``5_test.odb``, between the tree and global routing. The clock networks of the databases before and after it hold
  the same cells.
- Arrivals of ``pclk``. Its 39 cells are counted with the clock cells, and its registers are outside every region
  table.
- Routed lengths of the crossing nets. The list is drawn from pin positions, so it says where a net must cross a
  macro row, not the detour that its route takes.
- The offsets by crossing net were computed from the per-pin lists that the report writes (``CLOCK_REPORT_PINS``),
  not by a project script.
