Run 013: hand-off views, outline and timing model
=================================================

The views were written by ``make views`` from the build of commit ``f270bc8``,
which ``make signoff`` took from a clean checkout through the ECO round. Its
ECO database (``flow/results/asap7/mctf/eco/6_final.odb`` of that build
folder), the GDS and DEF that sign-off reads, and that database's SPEF are
the inputs. The views scripts are those of commit ``5153f98``, whose changes
after ``f270bc8`` touch no layout step, and the folder was taken with
``HANDOFF_BUILD`` set to that build folder.

Views
-----

All fourteen files of the manifest were written. The rules report on the ECO
database passes::

    rules report: 860 clock trunk nets, 0 segments below M6 away from pins, 0 unrouted
    rules report: 84886 padded cells, 0 pairs closer than their padding
    rules report: 1804 reserved M7 tracks, 72039 M7 shapes, 0 on a reserved track

The first abstract covered M7 over the whole die, like every other used layer,
so the reserved M7 tracks were closed to the chip's router. The abstract now
has an opening of 0.096 um along each of the 1,804 reserved tracks. No M7
signal wire of the block reaches into an opening, which was checked by hand
on every M7 wire shape of the database, and the rules step keeps the grid's M7
shapes a spacing away from each reserved track, which is the opening's edge. The three SPEF files are one extraction, since the kit's rules
hold one corner.

Outline
-------

``make outline`` fails on the GDS::

    outline: abstract LEF SIZE (0.000 0.000) to (461.700 135.000), 461.700 x 135.000 um
    outline: GDS top cell mctf bounding box (0.000 -0.100) to (461.700 135.000), 461.700 x 135.100 um  FAIL
    outline: GDS layer 50/0 spans (0.048 -0.100) to (461.640 135.000), 461.592 x 135.100 um
    outline: GDS layer 50/251 spans (4.320 -0.100) to (460.632 135.000), 456.312 x 135.100 um
    outline: DEF DIEAREA (0.000 0.000) to (461.700 135.000), 461.700 x 135.000 um

The scan pin script places the 64 scan ports on M5 at y = 0 with a pin 0.2 um
tall, so half of each pin and the end of its wire lie below the die. The
abstract's pins do the same. The fix is to place the pins 0.1 um higher,
which changes the layout, so it waits for the next build. The miss is listed
in ``signoff/pending`` under ``outline``. ``make outline-fault`` widens a copy
of the abstract by one site, and the check then also fails on it::

    outline: abstract LEF SIZE (0.000 0.000) to (461.754 135.000), 461.754 x 135.000 um  FAIL
    outline fault: the check failed on the broken input, as it must

Timing model
------------

``make timing-model`` times each view in a top of one instance with the
``func`` clocks and port budgets, and times the routed netlist with the same
corner's SPEF. Both sides read the same constraints without the port driver
and count the budgets from the clock edge at the ``clk`` pin, because the
mean register arrival that sign-off counts from is hidden inside the model.
Slack here is therefore not sign-off's slack. The first comparison took the
derates off at the top, on the view that the model already held them. The
input checks agreed, but every output was 14 to 29 ps better in the model,
about 5% of the clock-to-output delay, because the model's clock-to-output
arcs are written underated. With the derates kept at the top, every
interface agrees within 0.8 ps.

.. list-table::
   :header-rows: 1

   * - SS, output
     - flat (ps)
     - model without derates (ps)
     - model with derates (ps)
   * - north setup
     - -98.0
     - -68.6
     - -98.7
   * - north hold
     - 462.0
     - 486.3
     - 461.5
   * - south setup
     - -60.0
     - -32.0
     - -60.3
   * - west setup
     - -181.3
     - -153.5
     - -181.9
   * - east hold
     - 258.6
     - 272.6
     - 258.6

The check passes at SS and FF. Differences are model minus flat.

.. list-table::
   :header-rows: 1

   * - interface
     - SS model (ps)
     - SS flat (ps)
     - SS diff
     - FF model (ps)
     - FF flat (ps)
     - FF diff
   * - north input setup
     - 526.7
     - 526.7
     - 0.0
     - 570.1
     - 570.1
     - 0.0
   * - north input hold
     - -288.7
     - -288.7
     - 0.0
     - -200.4
     - -200.3
     - 0.0
   * - north output setup
     - -98.7
     - -98.0
     - -0.8
     - 180.5
     - 181.1
     - -0.5
   * - north output hold
     - 461.5
     - 462.0
     - -0.4
     - 266.0
     - 266.2
     - -0.2
   * - south input setup
     - 511.3
     - 511.3
     - 0.0
     - 561.6
     - 561.6
     - 0.0
   * - south input hold
     - -263.0
     - -263.0
     - 0.0
     - -188.1
     - -188.1
     - 0.0
   * - south output setup
     - -60.3
     - -60.0
     - -0.3
     - 195.3
     - 195.6
     - -0.3
   * - south output hold
     - 439.6
     - 440.0
     - -0.4
     - 261.0
     - 261.1
     - -0.2
   * - west input setup
     - 420.0
     - 420.0
     - 0.0
     - 454.5
     - 454.5
     - 0.0
   * - west input hold
     - -263.5
     - -263.5
     - 0.0
     - -188.7
     - -188.7
     - 0.0
   * - west output setup
     - -181.9
     - -181.3
     - -0.7
     - 75.0
     - 75.5
     - -0.5
   * - west output hold
     - 492.3
     - 492.7
     - -0.4
     - 285.1
     - 285.3
     - -0.2
   * - east input setup
     - 4654.9
     - 4654.9
     - 0.0
     - 4838.5
     - 4838.5
     - 0.0
   * - east input hold
     - -89.5
     - -89.5
     - 0.0
     - -69.5
     - -69.5
     - 0.0
   * - east output setup
     - 4580.9
     - 4581.2
     - -0.2
     - 4767.8
     - 4767.9
     - -0.1
   * - east output hold
     - 258.6
     - 258.6
     - -0.1
     - 139.9
     - 140.0
     - -0.1

The negative input hold and output setup figures follow from the reference.
Counted from the mean register arrival (363.7 ps at SS, 226.0 ps at FF), as
sign-off counts, every interface has positive slack (integration notes,
"Timing budgets").

``make timing-model-fault`` makes the late clock-to-output arc of
``w_ref_ready`` 20 ps slower in a copy of the SS view::

    timing model: SS w_* output setup model   -202.9  flat   -181.3  difference  -21.7 ps  FAIL
    timing model: FAIL, 1 of the comparisons beyond 5 ps or without a path
    timing model fault: the check failed on the broken input, as it must

An interface without a path was shown to fail by hand, on a copy of the
results with the east output hold removed (``FAIL, no path``).

Weaknesses found
----------------

The hand-off SPEF comes from the flow's extraction, and sign-off extracts
afresh. Flat timing of the interfaces with sign-off's SPEF in place of the
hand-off SPEF moves by up to 8.8 ps at SS (east input setup) and 3.8 ps at FF.
The model check compares the views with the SPEF they were written from, so
it does not see this.

The router's timer and sign-off's read the output budgets differently against
the reference register that ``at_mean_arrival`` picks. With the constraints as
signed off, the router's timer gives the north and south outputs 44 ps less
slack than sign-off's reports at SS, in setup and in hold alike, the west
output 23 ps and the east outputs 10 ps less. At FF the gap is 15 to 25 ps on
the north, south and west outputs and 8 ps on the east. The input slacks agree
within 5 ps. The model check uses no
reference register, so it is not affected, but the router's output slack is
not sign-off's figure.

The views leave out path exceptions that end on a pin (the scan output
multicycles and the reset bounds), as the timer warns, so they are tighter
than the block on those paths.

Not checked
-----------

The TT view is written but not compared. No view is written for ``shift``.
The clock insertion and skew figures of the integration notes come from the
skew script at SS and from the same script run by hand with the FF
libraries. The IR drop figures of the integration notes are read from this
build's sign-off logs (2.02% on VDD, 1.69% on VSS), before its verdict was
written.
