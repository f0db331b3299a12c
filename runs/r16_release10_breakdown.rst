r16: where release 1.0's power and hold buffers go
==================================================

We took r15's build (the release 1.0 database) apart to choose the recovery work of release 1.1. The power
was split by group of cells on sign-off's own activity, parasitics and corner, and the hold endpoints that
the repair after the tree fixed were classified, with their clock skew and the error of each parasitic
estimate against sign-off's extraction. The wire resistance and capacitance per layer were fitted from the
extracted nets.

Power by group
--------------

``make power-split`` (commit 5c09050) reads ``6_final.odb``, sign-off's ``SS.spef``, its workload activity
and its port loads, and adds the 1.5 mW per SRAM of the limits' power table, as sign-off does. Sign-off's
power run sets no clocks, so the activity of every pin comes from the simulation alone::

    POWER total_mw 63.287 internal_mw 37.945 switching_mw 11.313 leakage_mw 2.028 sram_added_mw 12.000
    POWER SPLIT PASS

Sign-off gave 63.50 mW (internal 38.01, switching 11.46, leakage 2.03), so the split is 0.34% low. The
difference sits in switching power and in the SRAMs, whose sign-off views are copies of the platform's with
the clock arc made combinational.

=================  ========  =========  =========  ==================
Group              Cells     mW         Share      Sign-off's group
=================  ========  =========  =========  ==================
clock tree         1,726     6.01       9.5%       clock 6.13
registers          8,247     7.59       12.0%      sequential 7.65
logic              182,706   11.01      17.4%
hold buffers       16,914    1.84       2.9%
repair buffers     2,713     2.22       3.5%
SRAMs              8         34.62      54.7%      macro 34.77
total              212,314   63.29      100%       63.50
=================  ========  =========  =========  ==================

The clock tree holds the tree's buffers and the 69 clock gates. The internal power of the flops' and SRAMs'
clock pins stays with the registers and SRAMs, because OpenSTA gives it per instance only. Logic includes
ties, taps, fillers and decaps (their leakage), and repair buffers include the port buffers and the 17 ECO
cells. The SRAMs are more than half of the total, and 12 mW of it is the fixed figure of the limits. Hold
buffers cost 1.8 mW and 1,290 um2.

Hold endpoints by class
-----------------------

We loaded ``4_cts.odb``, removed its 14,959 ``hold<N>`` buffers by name (``remove_buffers`` removed exactly
14,959 instances), estimated placement parasitics with the platform's wire RC and the clock on M5, and timed
hold with the flow's constraints at both corners. 11,817 endpoints were below the 35 ps margin, against
11,791 in the repair's own log. Skew is capture minus launch clock arrival (for a port, the mean register
arrival that the input delay counts from). "Skew share" is the positive skew summed over the class divided
by the summed miss to 35 ps.

===========  ======  ======  ======  ======  ======  ==========  ==========  ===========  ==========
Class        < 0     < 10    < 20    < 35    SS      Worst (ps)  Skew med.   Skew worst   Skew share
===========  ======  ======  ======  ======  ======  ==========  ==========  ===========  ==========
scan hop     814     2,261   5,887   7,983   2,517   -53.4       -2.0        39.1         8%
functional   460     655     1,020   2,652   679     -18.6       -0.5        19.5         36%
SRAM input   463     520     613     691     389     -40.3       4.7         34.4         19%
input port   348     353     367     387     355     -57.4       26.8        62.8         50%
output port  0       0       0       104     0       26.9        -20.9       -9.8         0%
total        2,085   3,789   7,887   11,817  3,940
===========  ======  ======  ======  ======  ======  ==========  ==========  ===========  ==========

Columns ``< 0`` to ``< 35`` count endpoints at FF, ``SS`` those below 35 ps at SS (all of them also miss at
FF). Only 2,085 endpoints miss hold at all. The 35 ps margin multiplies the work by 5.7. Scan hops are
two thirds of it and their skew is near zero: they miss because a flop's clock-to-Q alone is shorter than
its successor's hold time and the 8 ps uncertainty. Skew matters for the port paths and half of the
functional ones.

The repair after the tree also stopped short. Its log ends with::

    final |       0 |   14959 |            0 |    +6.2% | -60.538 | -7879.804 | u_act/acts[73]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoint (a scan hop at SS) did not move in 11,790 iterations. After global routing the placement
estimate still has 588 endpoints below 0 and 2,088 below 20 ps at FF, and the extraction before the ECO 509
and 2,060. The ECO's 1,822 endpoints below its 20 ps margin are these leftovers, not an estimate error.

Estimate error
--------------

Gap is the estimated hold slack minus the extracted one on the same endpoint (the 11,817 above), in ps. A
positive gap means the estimate is optimistic.

==============================================  =====  ======  =====  =====
Comparison                                      Corner Median  P5     P95
==============================================  =====  ======  =====  =====
placement estimate vs sign-off SPEF, 6_final    FF     0.1     -5.8   4.7
placement estimate vs sign-off SPEF, 6_final    SS     0.3     -8.4   5.4
placement estimate vs ECO's SPEF, before ECO    FF     0.2     -6.4   5.0
placement estimate vs ECO's SPEF, before ECO    SS     0.3     -8.9   5.9
global-route estimate vs ECO's SPEF, before ECO FF     1.0     -3.8   4.4
global-route estimate vs ECO's SPEF, before ECO SS     2.6     -5.4   7.7
==============================================  =====  ======  =====  =====

By class at FF on 6_final (placement estimate): scan hops 0.2 (-5.2 to 3.9), functional -0.5 (-6.8 to
3.3), SRAM inputs 0.4 (-3.4 to 8.8), input ports 2.6 (-5.6 to 6.2), output ports 1.7 (0.7 to 2.7). The
SRAM inputs have the widest upper tail, up to 13 ps at SS with global-route parasitics. The estimate error
is no reason for a 35 ps margin. The flow's note that extraction took about 22 ps from the global-route
estimate does not hold for this build's endpoints.

Wire RC per layer
-----------------

Every fourth signal net of ``6_final`` (24,574 nets, 93,857 um) was fitted by least squares: total
resistance and capacitance from sign-off's ``SS.spef`` against routed length per layer from
``6_final.def``, with the via counts per cut as extra terms. The resistance fit is exact (r2 1.000) and
recovers the cut resistances that sign-off sets (17.2 and 11.8 ohm). The capacitance fit has r2 0.98.

=====  ==========  ============  ==============  ==========  ============  ==============
Layer  Length um   R fit ohm/um  R setRC ohm/um  C fit fF/um C setRC fF/um  Ratio R / C
=====  ==========  ============  ==============  ==========  ============  ==============
M2     23,319      29.75         46.23           0.157       0.185         0.64 / 0.85
M3     49,472      31.28         36.33           0.155       0.154         0.86 / 1.00
M4     10,172      18.01         20.31           0.145       0.189         0.89 / 0.77
M5     6,271       18.98         19.30           0.125       0.172         0.98 / 0.73
M6     4,621       11.87         11.86           0.115       0.176         1.00 / 0.65
M7     2           (no data)     12.53           (no data)   0.147
=====  ==========  ============  ==============  ==========  ============  ==============

Over the sample the platform's values give 9% more resistance and 7% more capacitance than extraction.

Recommendations
---------------

- Tree hold margin from 35 to 10 ps. The placement estimate is within 6 ps of extraction for 95% of the
  endpoints at FF (9 ps at SS), and at 10 ps the tree has 3,789 endpoints to fix in place of 11,817.
- The first target is the repair's stall, not the margin. Setup-limited hold endpoints (the port paths and
  ``acts[73]/SI``) should be found and fixed by useful skew or by a delay cell on the scan path, so that
  the ECO does not inherit 2,000 endpoints.
- ECO hold margin: the extracted slack has no estimate error, so the margin only has to cover the route
  after the repair (8.5 and 12.8 ps in earlier runs). We keep 15 to 20 ps until a run measures it.
- Layer RC for the estimates: M2 29.8/0.157, M3 31.3/0.155, M4 18.0/0.145, M5 19.0/0.125, M6 11.9/0.115
  (ohm/um, fF/um), M7 as the platform. This mostly changes setup estimates, since hold already agrees.

Not run
-------

- The clock pins' internal power of flops and SRAMs was not separated from the registers and SRAMs.
- The fit covers signal nets only. Clock nets on M5 to M7 with their spacing rule were not fitted, and M7
  carries too little length for a figure.
- The placement estimate was not rerun with the fitted layer RC, and no flow run was made with the proposed
  margins.
- The route after the ECO's repair (its own shift of hold slack) was not measured here. The ECO's SPEF is
  one extraction, read at both corners.
- ``make test-report-scripts`` was not run whole. Its power case (no activity file) and the cell split's
  case were run alone and failed as they must.
