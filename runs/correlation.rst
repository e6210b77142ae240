Flow against sign-off
=====================

Sign-off extracts the routed layout with the kit's nominal rules, gives each cut 20 ohms (22 for
contacts), and scales the capacitance by 1.12 at slow_1p08V_125C and 0.88 at fast_1p32V_m40C. It
times ``func`` with ``scan_en`` held at 0. Until now the flow estimated wires from the platform's layer
values for every corner, and its final report read one unscaled extraction for both corners with
``scan_en`` free. Each ECO round chased the difference.

We timed one routed database, the ECO of the third route (``build/flow4``, commit 7e4257c), in four
ways with ``scripts/timing_correlation.tcl`` and compared the worst 20 endpoints of each check with
``scripts/correlation_table.py``:

- extracted: sign-off's extraction, scaling and mode, reproduced by ``flow/extract.tcl``. Its worst
  setup slack is -0.1863 ns on ``alpha4_q[6]``, as in the sign-off run, and its worst hold slack is
  +0.0649 ns, as there.
- flow final report: the SPEF of the flow's final report, read once for both corners.
- platform estimate: global route on the same placement, estimated with the platform's layer values.
- adopted estimate: the same with ``flow/rc.tcl``.

Per-layer values
----------------

``scripts/rc_calibration.py`` fits resistance and capacitance per um of each layer to the unscaled
extraction, by least squares over the 51,912 routed signal nets of the DEF, with the cut resistance
taken out first.

=======  ===========  ================  ===============  ===================  ==================
layer    routed um    fitted ohm/um     platform ohm/um  fitted fF/um         platform fF/um
=======  ===========  ================  ===============  ===================  ==================
Metal2   809,252      0.456             2.535            0.144                0.169
Metal3   1,394,378    0.444             1.543            0.167                0.183
Metal4   561,770      0.437             0.631            0.132                0.166
Metal5   811,771      0.441             0.684            0.164                0.086
=======  ===========  ================  ===============  ===================  ==================

With the fitted values as they stand, global route read setup 0.37 ns worse than extraction on
average at the slow corner, because its routes of short nets are longer than the detailed ones. With
the capacitance 7% lower it reads 0.12 ns worse, still on the safe side, and hold at the fast corner
comes within 0.01 ns. ``flow/rc.tcl`` takes these values at both corners with sign-off's scaling and
cut resistance. Placement estimates use the mean over the layers.

Worst 20 endpoints
------------------

Differences are the view's slack minus the extracted slack, in ns, over the endpoints that both list.

==========  =====  =========  ================  ================  ================  ================
corner      check  extracted  flow final        platform          adopted           adopted
                   worst      report mean       estimate mean     estimate mean     estimate worst
==========  =====  =========  ================  ================  ================  ================
slow        setup  -0.186     +0.326            -0.341            -0.115            -0.368
slow        hold   +0.098     -0.036            +0.147            +0.025            +0.135
fast        setup  +3.414     -0.006            -0.146            -0.026            +3.382
fast        hold   +0.065     +0.001            -0.053            -0.008            +0.027
==========  =====  =========  ================  ================  ================  ================

The flow's own final report read setup 0.33 ns better than sign-off on average and up to 0.42 ns on
one endpoint, which is the gap that the ECO rounds chased. The platform's estimate at global route was
0.34 ns pessimistic for setup and 0.05 ns pessimistic for hold at the fast corner, where it put the
blend's ``alpha4_q`` on the hold list (-0.093 ns). Extraction finds no hold miss there, so the hold
cells that global-route repair put into the table multiplexer came partly from the estimate.

From here the final report of the routed and of the ECO database is also timed as sign-off times it
(``reports/.../6_signoff_view.tsv`` and ``.rpt`` in the build folder), and the ECO repairs against that
extraction.

Not done: the table rests on one database. The adopted factor was chosen from three trial factors
(1.00, 0.96, 0.93, 0.85 and 0.72) on that database, where the mean slow setup difference moved
from -0.37 ns at 1.00 to +0.16 ns at 0.85.
