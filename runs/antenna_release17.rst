Release 1.7: antenna diodes at the top
======================================

Release 1.7 is release 1.6 with antenna diodes added to its routed top
(physical specification, Antenna protection). The RTL, the slice, the
constraints, the pins and the outline are release 1.6's. The figures below
are from the working build of commit 8008b59: the strict deck's runs
``make antenna-strict`` and ``make antenna-strict-bad``, and ``signoff run
signoff/evb_antenna.toml --record``.

The faults
----------

The strict copy of the kit's antenna deck, on release 1.6's merged top
(``make antenna-strict-bad``, 15 minutes), marks seven gates, each at
Metal4 and again at every layer above, 56 markers in all. Every one is a
gate of the top on a net that a slice output drives. The ratio is the
deck's cumulative metal area over gate area up to Metal4, against 200.

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - ratio up to Metal4
   * - ``hold12634/A`` (``sg13g2_dlygate4sd3_1``)
     - ``_00453_``
     - 557.3
   * - ``hold11501/A`` (``sg13g2_dlygate4sd3_1``)
     - ``_00304_``
     - 507.7
   * - ``hold12591/A`` (``sg13g2_dlygate4sd1_1``)
     - ``_00056_``
     - 289.8
   * - ``hold13297/A`` (``sg13g2_dlygate4sd1_1``)
     - ``_00205_``
     - 289.7
   * - ``hold12641/A`` (``sg13g2_dlygate4sd3_1``)
     - ``_00448_``
     - 221.7
   * - ``hold12936/A`` (``sg13g2_dlygate4sd1_1``)
     - ``_00255_``
     - 206.5
   * - ``rebuffer66724/A`` (``sg13g2_buf_1``)
     - ``_00246_``
     - 200.6

Release 1.6's slice alone has no marker (the same deck on its merged GDS,
7 minutes). The router's check, which reads the slice's abstract, finds
no violation on the top, because the abstract gives each slice output a
driver at its pin.

Three runs
----------

Each run places the diodes on release 1.6's routed top with every release
cell locked, routes the nets that gained one and places fill again. Only
the third is the release.

1. A diode beside each of the 914 gates that a slice drives and each of
   the 216 SRAM inputs, 1,130 in all on 1,087 nets. The hub's densest
   rows have no three free sites together, so 242 gate diodes landed more
   than 20 um from their gate, up to 209 um. Sign-off's routed checks gave
   setup +0.123 ns and hold +0.084 ns, but its electrical check failed:
   ``u_slice0/shf_out_word[50]`` drove 328.1 fF and ``shf_out_word[63]``
   305.9 fF against the slice's 300 fF, with new diodes about 90 and
   190 um from their gates, and the first of them with a repair diode already beside
   the gate.
2. Gates with a repair diode within 20 um get none, and a diode that lands
   farther than 20 um from its gate goes beside the slice pin that drives
   the net instead: 949 diodes on 906 nets. The electrical check passed,
   but setup fell to +0.065 ns on the path from
   ``u_trigger_record.record[36]`` to ``u_bist_ctrl.record_fail``, whose
   two ``sg13g2_inv_1`` (``rebuffer2696``, ``rebuffer6733``) drive 222 and
   203 fF; in the first run the same path had +0.151 ns. Neither inverter's
   net gained a diode: the rerouting around the diodes changed those
   nets' loads and the loads of the clock trunk that times the path.
3. The second run with an ECO on the routed database that gives the two
   inverters size 2 (``flow/antenna_eco.tcl``) and routes their three
   nets again. ``rebuffer6733`` shifts by one site (0.48 um) to fit.

The release's diodes
--------------------

.. list-table::
   :header-rows: 1

   * - where
     - diodes
     - distance to the pin (median, largest)
   * - beside the gate that a slice drives
     - 599
     - 1.4 um, 19.9 um
   * - beside the slice pin that drives the gate
     - 134
     - 69.4 um, 183.4 um
   * - beside an input pin of the hub's SRAM
     - 216
     - 18.8 um, 41.2 um

181 gates that a slice drives have a diode of the router's repair within
20 um and get no new one. The 134 diodes placed for slice pins stand in the
channel along the slices' edges, which is full near most pins, so most of
them are far from the pin as well; whether they protect their gates rests
on the strict deck alone. The router's own check finds no violation after
the routing.

.. image:: antenna_diodes.png
   :alt: the top's outline with the new diodes marked

``make antenna-picture``: the four slices (blue), the hub's SRAM (green)
and the 949 new diodes (red, each drawn as a 12 um square) in the hub.

Checks
------

The strict deck on release 1.7's merged top (``make antenna-strict``, 31
minutes beside a CI run) ran to its last rule and found no marker; on
release 1.6's top it found the 56 markers above, and the report reader
failed, as it must, on a report cut short, on a log without the deck's last
rule and on a Metal4 marker without its ratio (``make antenna-strict-bad``).

Sign-off of the top with ``signoff/evb_antenna.toml``, on release 1.6's
slice and its ``SIGNOFF PASS slice_rate`` in the same build (excerpt of
the run's lines; figures in the ``evb_antenna`` rows of ``signoff.csv``)::

    PASS  antenna      1 of 1 items passed, 72 s
    PASS  electrical   28 of 28 items passed, 280 s
    PASS  slack        69 of 69 items passed, 291 s
    PASS  frozen       7 of 7 items passed, 401 s
    PASS  routing      6 of 6 items passed, 570 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  lvs          11 of 11 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS evb_antenna: 32 passed; not applicable: rebuilt, record

Setup is +0.128 ns and hold +0.078 ns over every mode and corner (release
1.6: +0.118 and +0.078), power 441.69 mW (release 1.6: 441.65 mW), the
drop 0.685% (8.22 mV) on VDD and 0.428% on VSS. The frozen table counts
no cell added or removed, 2 resized, 1 moved and 2,050 nets rerouted;
sign-off counts the diodes, like fill, as no cells, and the final stage
checks that the layout holds the plan's 949.

Not run on release 1.7's top: the project's flat timing, flat drop, flat
clock, power runs, scan shift, four-state reset, memory BIST, ECC bench,
hand-off views against flat timing and sign-off, and the correlation
(``make antenna-scripts``), and a clean-checkout ``make signoff``.
