Betimes-TWE hand-off set
========================

twe_chip goes to chip integration as one flat chip with its pad ring, sealed
and filled, for a 100-lead QFN. The hand-off set holds its layout, the views
that go with it, the pad and bonding tables, the scan chains, and the tables
of the sign-off run that judged the layout. One command writes it into
``handoff/``::

    make handoff HANDOFF_RUN=signoff-20

Files
-----

=============================== ============================================ ==================================
File                            Content                                      Source
=============================== ============================================ ==================================
twe_chip.gds.gz                 GDS with seal ring and fill                  flow stage sealed (6_sealed.gds)
twe_chip.v.gz                   final netlist without supply pins            flow stage final (6_final.v)
twe_chip.pg.v.gz                the same instances with their supply pins,   final database, written by
                                and the supply ports IOVDD, IOVSS, VDD, VSS  write_verilog -include_pwr_gnd
twe_chip.def.gz                 DEF of the final layout                      flow stage final (6_final.def)
twe_chip_CORNER.spef.gz         parasitics of each sign-off corner           sign-off run, parasitics folder
twe_chip.lef                    abstract of the chip                         make views
twe_chip_slow.lib               timing model at the slow corner              make views
twe_chip_fast.lib               timing model at the fast corner              make views
func.sdc, shift.sdc             constraints of the functional and the shift  committed flow/sdc
                                mode
pad_list.csv                    every pad with its instance, cell, signal,   final database and the pad list
                                side, bond pad centre, pad cell centre and
                                lead
bonding.csv                     all 100 leads with pad, signal, direction,   the pad list
                                drive, supply domain and function
scan_chains.csv                 every chain in order from scan_in to         final database
                                scan_out, with each cell's clock tree and
                                position
scan_chains.rst                 chain lengths and lockup latches             final database
bank_slack.rst                  per-bank request and return slack            make bank-slack
signoff.rst                     verdict line, every check and every figure   report.json of the sign-off run
manifest.rst, manifest.sha256   size, SHA-256, source and commit of every    make handoff
                                file
=============================== ============================================ ==================================

The SPEF corners are those of the sign-off configuration: slow_1p08V_125C
at maximum RC, typ_1p20V_25C at nominal RC and fast_1p32V_m40C at minimum
RC. Coordinates are in um from the lower left corner of the die. The bond
pad centre is where the wire lands, and along the edge it is also the
centre of the pad cell. The supply domain of a signal pad is the I/O ring
(IOVDD, 3.3 V nominal), since the kit's pad cells shift the levels to the
core (VDD, 1.2 V). The test note describes the chains and the shift.

Netlists, GDS, SPEF, DEF, LEF and Liberty are never committed, so
``.gitignore`` keeps the compressed files and the views out of git. The
manifest, the pad and bonding tables, the scan chains, the slack and
figures tables and the copies of the constraints are small text files and
are committed. The sealed GDS is written without time stamps, and the
SHA-256 of its content in the manifest identifies it. Whether a clean
checkout rebuilds it byte for byte is shown only by comparing two clean
runs at the same thread count (runs/rebuild-1.rst).

Where the files come from
-------------------------

``make handoff`` reads the flow's work folder (FLOW_WORK, build/flow by
default) and the output folder of the sign-off run (SIGNOFF_OUT,
build/signoff/twe_chip by default). HANDOFF_RUN names that run in every
table, and HANDOFF_DIR (handoff by default) takes the set. The commit is
that of the checkout, and the manifest says whether the work tree had
uncommitted changes and whether the flow's key of the sealed stage is that
of the checkout.

The target depends on ``make views``, which writes the LEF and the two
Liberty files with the flow's abstract generator. Once the layout is
current this takes about two minutes: 52 s for the slow model, 45 s for
the fast one and 22 s for the placement check that the flow's targets run
on the way, measured on the layout of signoff-14 with four threads. The
set itself then takes about 20 s. Note that the views are written with the
committed functional constraints with scan_en left free (flow/sdc/flow.sdc),
not with the final stage's SDC, which also cuts out_data, out_valid and
in_ready from the flow's repair, and with the flow's own extraction at
nominal RC, not with the sign-off SPEFs.
They serve for the outline, the pins and a first look at timing, while
timing at integration should read the netlist, the SPEF of each corner
and the SDC of each mode.

Before it writes anything the script checks its inputs, and it stops with
an error and leaves the previous set as it was when:

- a file is missing: the sealed GDS, the final database, netlist or DEF,
  the LEF or a Liberty file, the slack table, report.json, the SPEF of a
  corner, or a committed SDC
- the LEF, a Liberty file or the slack table is older than the final
  database
- report.json has no verdict, a verdict other than PASS or OPEN, or
  checks that did not run
- the sealed GDS, the final database or an SDC differs from the file that
  report.json records among the inputs of the run (by SHA-256)
- HANDOFF_RUN is empty, or the runs table gives that run another setup or
  hold slack than report.json
- a pad of the layout differs from the pad list in cell, side or bond pad
  centre (by more than 1 nm), or a pad is missing on either side
- a chain breaks one of the rules of the test note, or the netlist with
  supply pins holds other instances than the flow's netlist
- the openroad session fails or runs over 30 minutes

The set is built in ``handoff/.partial`` and moved into place only once it
is complete. Compressed files carry no name or time stamp, so two runs on
the same layout give the same bytes. We ran it twice on the layout of
signoff-14 and got the same checksums for every file.

What to check first
-------------------

- Checksums: ``sha256sum -c manifest.sha256`` in the set's folder, then
  ``zcat twe_chip.gds.gz | sha256sum``, which must give the uncompressed
  SHA-256 of the manifest. The manifest states that it equals the GDS
  that the sign-off run judged.
- The verdict line, at the head of signoff.rst and in the manifest. Only
  SIGNOFF PASS is signed off. OPEN means that every item that failed is on
  the project's pending list, and signoff.rst lists those items.
- LVS and DRC: the rows lvs and drc of signoff.rst must read PASS with
  every item passed.
- The pad coordinates of pad_list.csv against the package drawing. The
  pads and bonding note takes a common 100-lead QFN outline until the
  assembly drawing fixes it, so its wire lengths hold for that outline
  only.
- The scan chain lengths in scan_chains.rst: three chains of 2,736 flops
  and one of 2,737.

Manifest
--------

.. include:: ../handoff/manifest.rst
