Hold cells and clock power of run r11
=====================================

Release 1.1 (run r11) spends 8.0% of its standard-cell area on hold buffers
and 5.73 mW on its clock network. Before changing the flow we counted where
the hold buffers end, measured how optimistic each stage's hold estimate is,
and derived the floor of the clock network power. Everything here was read
from run r11's databases, SPEF and logs.

Hold buffers and repair margins
-------------------------------

Hold is repaired three times in the flow, each time on estimated parasitics,
and signed off at FF on the extracted SPEF. Run r11 ends with 11,751 hold
buffers (``BUFx2_ASAP7_75t_R``, named ``hold*``), 856.6 um2 or 7.98% of the
10,741 um2 of standard-cell area. Most of them sit on the scan path, between
one flop's ``QN`` and the next flop's ``SI``. The figures below are from run
r11's databases and logs.

Where the buffers end
~~~~~~~~~~~~~~~~~~~~~

``make hold-census HOLD_DB=...`` follows each hold cell forward through
buffers and inverters to the pins it reaches. A cell whose chain ends at pins
of more than one kind is counted as mixed. On r11's ``6_final.odb``:

.. table:: Hold cells of r11 by end pin

   ========  ======  ========  ================  ========
   end       cells   um2       share of area     end pins
   ========  ======  ========  ================  ========
   SI        8,158   594.7     5.54%             9,701
   D         1,377   100.4     0.93%             2,372
   SE        3       0.2       0.00%             71
   SRAM      465     33.9      0.32%             981
   other     158     11.5      0.11%             723
   mixed     1,590   115.9     1.08%
   total     11,751  856.6     7.98%
   ========  ======  ========  ================  ========

Of the mixed cells, 684 reach SI and D, 504 SI and an SRAM input and 280 SI
and logic, so 1,543 of them also feed an SI pin. The other pins are logic
inputs (``NOR2x1``, ``AO21x1``, ``OA21x2`` and the like).

Seen from the chain, 6,749 of the 9,729 SI pins have at least one hold cell
between them and the previous chain element:

.. table:: SI pins of r11 by hold cells on their chain net

   ============  ======  =====
   hold cells    pins    share
   ============  ======  =====
   0             2,980   30.6%
   1             4,860   50.0%
   2             1,166   12.0%
   3             466     4.8%
   4 or more     257     2.6%
   ============  ======  =====

The logs give each repair's count. Repair numbers its buffers upward from the
highest number in the design, and no hold cell was removed after the global route, so
the cells can be split by stage in name order.

.. table:: Hold buffers of r11 by repair stage

   ==============  ======  ======  =======  =====================================================
   stage           view    margin  cells    cells by end
   ==============  ======  ======  =======  =====================================================
   clock tree      func    10 ps   6,376    SI 4,256, D 1,127, SRAM 309, mixed 622, other 59, SE 3
   shift hold      shift   30 ps   313      SI 262, D 27, mixed 20, other 4
   global route    func    20 ps   5,062    SI 3,640, D 223, SRAM 156, mixed 948, other 95
   ==============  ======  ======  =======  =====================================================

Note that the function view of the flow leaves ``scan_en`` and ``scan_mode``
free, so the SI paths are repaired there, at the function view's margins. The
global route stage found 5,470 endpoints under its 20 ps margin, at worst
-17.2 ps, and most of its 5,062 cells raise SI paths that the clock tree stage
had left between 10 and 20 ps.

The shift view sees few endpoints. With ``scan_en`` held at 1, OpenSTA gives
no clock arrival at any root gate's ``GCLK`` on r11's ``4_cts.odb``, so only
the flops on the ungated branches and the fabric clock are timed (589 data
pins at FF with the placement estimate, and 629 endpoints on the final
netlist with the SPEF). The shift hold
stage therefore repairs those flops alone, and its 227 violating endpoints in
r11 are among them.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-margin-study`` times r11's final netlist at FF three ways in one
OpenROAD session for each view: on the extracted ``6_final.spef``, on
``estimate_parasitics -placement`` with the estimate's layer RC and the clock
wire on M5 (as the clock tree and shift hold stages set them), and on
``estimate_parasitics -global_routing`` after a ``global_route`` with the
global route stage's layers and adjustments. The SDC is read once, after the
SPEF, so the port budgets are the same for all three. Every endpoint whose
extracted hold slack is under 60 ps is compared, and we take extracted less
estimated slack, so a negative figure is optimism of the estimate. The
worst extracted slack in the function view is +5.05 ps, as at sign-off.

.. table:: Extracted less estimated hold slack at FF, r11 ``6_final``, ps
   (nearest-rank percentiles)

   =====  ==========  ====  ======  =====  ======  ======  ======  =====
   view   estimate    pins  count   mean   min     p0.1    p1      p5
   =====  ==========  ====  ======  =====  ======  ======  ======  =====
   func   placement   all   16,945  +0.35  -25.22  -20.30  -11.74  -6.19
   func   placement   SI    9,722   +0.20  -25.22  -19.11  -11.07  -4.99
   func   placement   D     6,217   +0.74  -24.67  -22.44  -12.48  -6.38
   func   global      all   16,945  -1.18  -23.83  -18.56  -12.47  -8.19
   func   global      SI    9,722   -0.73  -23.83  -13.37  -10.73  -6.47
   func   global      D     6,217   -1.63  -18.56  -14.96  -12.42  -8.70
   shift  placement   all   514     -0.21  -34.39  -34.39  -10.25  -3.06
   shift  placement   SI    231     +0.01  -34.39  -34.39  -13.22  -4.05
   shift  placement   D     248     -0.20  -24.36  -24.36  -7.52   -2.27
   shift  global      all   514     -1.39  -28.10  -28.10  -6.25   -3.81
   shift  global      SI    231     -0.81  -28.10  -28.10  -4.73   -2.55
   shift  global      D     248     -1.66  -21.85  -21.85  -6.09   -3.65
   =====  ==========  ====  ======  =====  ======  ======  ======  =====

The worst endpoints of this table have a large slack. For example
``u_front.u_estimator.g_lane[0].u_lane.sum_re01[10]_reg/SI`` reads 45.5 ps on
the placement estimate and 20.3 ps extracted, and in the shift view
``u_ahb_slave.ahb_rdata[13]_reg/SI`` reads 74.7 ps and 40.3 ps. A margin only
has to cover the endpoints that repair leaves near it, so the margins are set
from the endpoints whose estimated slack is under 30 ps (under 40 ps in the
shift view, which has too few below 30 ps):

.. table:: The same, endpoints with estimated slack under 30 ps (shift: 40 ps)

   =====  ==========  ====  =====  =====  ======  ======  =====
   view   estimate    pins  count  mean   min     p0.1    p1
   =====  ==========  ====  =====  =====  ======  ======  =====
   func   placement   all   9,331  +1.01  -15.11  -12.45  -8.71
   func   placement   SI    6,905  +0.75  -15.11  -12.45  -8.93
   func   placement   D     1,998  +2.09  -14.07  -10.94  -7.33
   func   global      all   8,335  -0.11  -20.72  -12.97  -9.66
   func   global      SI    6,443  -0.20  -13.43  -12.02  -9.65
   func   global      D     1,488  +0.54  -10.62  -10.54  -8.41
   shift  placement   all   166    +0.27  -9.22   -9.22   -8.99
   =====  ==========  ====  =====  =====  ======  ======  =====

The one function-view endpoint beyond -15 ps on the global estimate is an SRAM
data pin (``u_eesm.u_bler4_table.u_mem/wd_in[19]``, 29.9 ps estimated, 9.2 ps
extracted).

Margins
~~~~~~~

Each margin covers its own stage's optimism at the 0.1 percentile of the
endpoints near it, rounded up to a whole ps. The few endpoints beyond that are
left to the flavour pass of the ECO stage, which times on the SPEF.

.. table:: Hold margins

   ==================  ==========  =======  ========  =====================================
   setting             stage       r11      now       set by
   ==================  ==========  =======  ========  =====================================
   hold_margin         clock tree  10 ps    13 ps     func, placement, p0.1 = -12.45 ps
   shift_hold_margin   shift hold  30 ps    10 ps     shift, placement, min = -9.22 ps
   route_hold_margin   global      20 ps    13 ps     func, global route, p0.1 = -12.97 ps
   ==================  ==========  =======  ========  =====================================

The flow's own setting cites run f2, where the global route stage held 10 ps
and the routed design read -2.6 ps at FF, an optimism of 12.6 ps at the worst
endpoint. That agrees with the 13.0 ps found here. The margins alone will not
bring the buffers from 8.0% to 3.0% of the cell area, since most SI paths
violate hold by tens of ps before any margin (worst -61.5 ps before the clock
tree stage's repair in r11).

What the study leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The study times the final netlist, so its placement is the routed one with
every hold buffer in place, not the placement that each stage saw. The
``global_route`` on ``6_final.odb`` left pins of the scan-enable nets without a
route (EST-0026, 1,000 messages printed on 246 nets, every one an SE pin), so
the SE rows of the global estimate are not used. The margins were taken into
``flow/lory_bfd/setup.tcl``, and their effect is in the records of the clock
stage for release 1.2 and of release 1.2. The shift view covers only the flops outside the root gates, for
the reason given above.

Floor of the clock network power
--------------------------------

Sign-off reports 5.733 mW of clock network power on run r11 (OpenSTA's clock
group at TT over the whole workload run), of about 10.8 mW in standard cells.
The clock tree of r11 has 1,613 buffers, 6 root gates, 175 leaf gates and 753
cells that drive nothing, almost all of them the tree builder's ``clkload``
dummy loads. To judge how far that figure can come down, we derived the least
power that any clock network for r11's placed sinks and gates must spend, and
set it against what r11 spends.

``scripts/clock_floor.tcl`` (``make clock-floor``) reads the database, its
SPEF and a workload dump at TT, walks both clock trees from their ports, and
splits the switching of each tree net by capacitance into wire, sink pins
(flops, SRAMs and the clock pins of gates) and the input pins of tree cells.
Its sum must equal OpenSTA's clock group within 0.5%, or the script stops.
Sign-off's figure covers the whole workload run, while the idle check dumps
only the sweep window, whose clock power is higher (7.87 mW in the idle
check's own report of that window). The run is
therefore dumped again from start to finish with the check's own simulation
(``make workload-dump``). On run r11 the script gives 5.735 mW against
sign-off's 5.733 mW. Both sessions read the same extraction rules and propagate
the clocks, so we put the remaining 0.02% down to the two sources of activity
(sign-off counts toggles in its own simulation, we read the netlist's dump).
The clocks must be propagated. Up to release 1.1 the idle scripts read the
SDC without marking the tree as built, so their clocks were ideal and the tree
cells saw no input slew, which gives 5.474 mW on the same dump. They now mark
it whenever the database holds the clock root, and ``make idle-breakdown``
gives r11 an idle power of 2,457.9 uW, 14.73% of a full load of 16,683.9 uW,
where it read 2,368.6 uW and 14.49% with ideal clocks.

Every gate opens a domain, which holds the flops, SRAM clock pins and child
gates that its output reaches through buffers. The two clock ports open one
domain each. For each domain the floor takes:

- the Liberty clock-pin capacitance of its sinks at TT (0.49 fF for most flops,
  25 fF for each SRAM, 2.3 fF for each gate);
- the least wire from the gate's output pin to those sinks, which is the
  shorter of a rectilinear minimum spanning tree and FLUTE's Steiner tree,
  at 0.1716 fF/um (M5, as the clock stage sets it with ``set_wire_rc``);
- the toggle density of the gate's output in the dump, so that a domain
  switches only while its gate is enabled.

Switching is then C V\ :sup:`2`/2 times the toggle density at 0.7 V. The
gates add their internal power and leakage as OpenSTA gives them on r11. This
is the strict floor, with no buffers at all. The practical floor adds, in each
domain whose load exceeds what its gate may drive, the fewest buffers that keep
the output slew within sign-off's 60 ps clock slew limit at TT with a 60 ps
input slew, and within Liberty's ``max_capacitance``. The slew limit binds for
every driver: an ``ICGx2`` may drive 15 to 17 fF and an ``ICGx5`` 36 to 40 fF,
well under their 92 fF ``max_capacitance``. A ``BUFx4_ASAP7_75t_L`` may drive
28.6 fF and a ``BUFx24_ASAP7_75t_SL`` 115 fF. Each domain takes the buffer
master that costs it least, with the internal energy per transition and the
leakage averaged over r11's own cells of that master.

.. table:: Floor of the clock network power, run r11, TT, whole workload run

   ========================================  ============================  ==========
   term                                      inputs                        uW
   ========================================  ============================  ==========
   flop clock pins                           9,730 pins, 4,782.5 fF        377.8
   SRAM clock pins                           15 pins, 375.0 fF             82.8
   gate clock pins                           181 pins, 416.1 fF            87.3
   least wire                                17,637 um, 3,026.3 fF         243.4
   gates, internal and leakage               181 gates                     57.2
   strict floor                                                            848.5
   buffers, internal                         252 buffers                   138.8
   buffers, input pins and leakage                                         16.9
   practical floor                                                         1,004.2
   ========================================  ============================  ==========

The 252 buffers are 202 ``BUFx4_ASAP7_75t_L``, 39 ``BUFx8_ASAP7_75t_SL``, 5
``BUFx16f_ASAP7_75t_L``, 3 ``BUFx12f_ASAP7_75t_L`` and 3 ``BUFx4_ASAP7_75t_SL``.
With ``BUFx24_ASAP7_75t_SL`` alone, as most of r11's tree is built, 123
buffers would do and would add 361.5 uW in place of 155.7 uW.

.. table:: Run r11 measured against the floor, uW

   ==============================  ========  ============  ===============
   part                            r11       strict floor  practical floor
   ==============================  ========  ============  ===============
   sink clock pins                 547.9     547.9         547.9
   clock wire                      515.3     243.4         243.4
   input pins of tree cells        487.2     0             15.3
   tree buffers, internal          3,745.8   0             138.8
   tree buffers, leakage           138.8     0             1.6
   dummy loads                     242.3     0             0
   gates, internal and leakage     57.2      57.2          57.2
   clock network                   5,734.5   848.5         1,004.2
   ==============================  ========  ============  ===============

The sink pins agree term for term, which checks the activity and the pin
capacitances. Nearly all of the 4.73 mW above the practical floor lies in the
tree buffers. Their internal power is 3.75 mW, of which the 1,561 ``BUFx24``
cells take 3.65 mW (2.56 mW in the 1,041 SLVT ones). The routed clock wire
has 5,202 fF in the SPEF, 1.72 times the least wire, and the dummy loads and
the SLVT buffers' leakage add 0.38 mW more. The floor lies far below 4.6 mW, so
the limit "within 10% of the derived floor" never applies, and the 4.6 mW
target stands.

The floor is an estimate in several ways. Sinks and gates stay where r11
placed them, and the gating is the RTL's. FLUTE's tree on a net of hundreds of
pins is a heuristic, not a proven minimum. The strict floor charges the two
port domains as if the port drove them, although OpenSTA gives a port's net to
no group, and it keeps the gates' internal power at r11's loads, which no gate
could drive alone. The practical floor ignores wire resistance and the skew and
insertion targets, so a tree that meets them needs more buffers than it
counts. Buffer energies are means over r11's cells, not Liberty tables at the
floor's loads.

The figures were made with ``make check-idle-power workload-dump clock-floor``
on r11's final netlist, database and SPEF.
