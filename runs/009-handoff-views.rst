Hand-off views by mode
======================

The chip needs the routed block's views in one folder, with a constraint
file for each mode that stands alone and timing models that agree with the
routed layout. ``make handoff`` now gathers them from the routed database
of commit ``faa01bd`` into ``build/handoff/``, with a manifest, and checks
both on the way. No layout stage ran again. The rules are in
``flow/handoff.mk``.

.. code-block:: text

   make THREADS=1 -j4 handoff        # 9 s, from an empty build/handoff
   make THREADS=1 check-handoff-rejects

Constraints by mode
-------------------

``flow/handoff_sdc.tcl`` reads ``final.odb`` and ``final.spef`` with the
slow Liberty, reads ``constraints/func.sdc`` or ``shift.sdc`` with the tree
marked built, propagates the clocks and writes the result with
``write_sdc``. Each budget comes out as a number against the clock pin of
the register nearest the mean arrival, with no ``source`` and no Tcl left.
``flow/check_handoff.tcl`` then reads each file in a session that holds
only the hand-off netlist, the SPEF and the kit's Liberty for cells and
SRAMs, and ``scripts/check_handoff.py`` fails the build on any warning or
error while the SDC is read and on any ``check_setup -verbose`` finding
that is not expected.

.. code-block:: text

   mode func
   check_setup -verbose
     Warning: There are 2 input ports missing set_input_delay.
       ring_rst_n
       rst_n
   summary
     worst slack max 0.861
     worst slack min 0.245
     tns max 0.000
   PASS func

   mode shift
   check_setup -verbose
     Warning: There are 2 input ports missing set_input_delay.
       ring_rst_n
       rst_n
     Warning: There is 1 unconstrained endpoint.
       u_ring_node.u_core_up_sync.stage1$_DFF_PP0_/D
     bypass u_ring_node.u_core_up_sync.stage1$_DFF_PP0_/D from rst_n by max_delay
   summary
     worst slack max 3.600
     worst slack min 0.245
     tns max 0.000
   PASS shift

The functional figures equal the flow's own at ``13_eco`` (0.861 ns setup,
0.245 ns hold, slow corner), so nothing was lost in writing the file. The
resets have no input delay because they are asynchronous, and
``set_max_delay`` bounds them. The one unconstrained endpoint in shift
mode is real and comes from the committed ``shift.sdc`` as well, read on
``final.odb``. A manual read of the hand-off files in the open timer gave
the same lines. With ``test_mode`` high the reset bypass mux gives the
first stage of the core-up synchronizer ``rst_n`` as its only input, and
a path from an input without a delay counts as unconstrained although its
8 ns bound holds (7.15 ns of slack). The check accepts exactly that case:
the endpoint is named in ``HANDOFF_BYPASS_ENDPOINTS``, and its path must
start at ``rst_n`` or ``ring_rst_n`` and end on a ``max_delay``. An input
delay on both resets would clear both findings, in the constraints rather
than in the hand-off.

An SDC with ``res_ready`` misspelt (``tests/cases/handoff_wrong_port``)
fails as it should:

.. code-block:: text

   FAIL reading the SDC: [WARNING STA-0366] port 'res_ready_n' not found. Near it: res_ready.
   FAIL check_setup: Warning: There are 3 input ports missing set_input_delay. res_ready ring_rst_n rst_n

Timing models against the routed block
--------------------------------------

``flow/model_compare.tcl`` runs six sessions, one for each corner and
side. One reads the routed block with that corner's kit Liberty and the
SPEF. The other reads the corner's model in a wrapper that
``scripts/model_wrapper.py`` writes from the netlist's ports. Both get the
same clocks, a 10 fF load, zero port delays and the 5% derates, and the
worst slacks become setup and hold constraints at the inputs and
clock-to-output times at the outputs. The insertion comes from
``report_clock_latency`` without derates on the routed side and from the
model's clock tree arcs at zero slew. ``scripts/model_compare.py`` fails
beyond 5 ps. Largest difference of each kind:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
     - slow (ps)
     - typ (ps)
     - fast (ps)
   * - Setup constraint
     - ``s_axis_tdata[0]``, ``[31]``, ``s_axis_tuser[0]``,
       ``s_axis_tvalid``, ``res_ready``
     - 0.1
     - 0.0
     - 0.1
   * - Hold constraint
     - as above
     - 0.0
     - 0.1
     - 0.1
   * - Clock to output, latest
     - ``res_data[0]``, ``[63]``, ``res_valid``, ``ring_out_valid``,
       ``ring_out_data[0]``
     - 0.7
     - 0.4
     - 0.4
   * - Clock to output, earliest
     - as above
     - 0.1
     - 0.1
     - 0.1
   * - Insertion, earliest and latest sink
     - ``clk``
     - 0.0
     - 0.0
     - 0.0

Lines from the report at the slow corner:

.. code-block:: text

   corner figure               port                model ns routed ns  diff ps
   slow   setup                s_axis_tvalid        -0.7892   -0.7893      0.1
   slow   hold                 res_ready             1.0958    1.0958      0.0
   slow   clock_to_output_max  res_valid             2.8188    2.8183      0.5
   slow   clock_to_output_max  ring_out_data[0]      0.8646    0.8639      0.7
   slow   insertion_min        clk                   1.2625    1.2625      0.0
   slow   insertion_max        clk                   2.0981    2.0981     -0.0
   slow   insertion_mean       clk                        -    1.9301        -
   PASS 69 figures, every model figure within 5.0 ps of the routed block

The first comparison had no derates on the model side. Setup and hold
agreed, but the latest clock-to-output of ``res_data[0]`` was 145 ps short
and the earliest 140 ps long, exactly the 5%. The models' setup and hold
tables include the on-chip variation and their delay arcs are nominal, so
the chip must derate the block as it derates its cells. The integration
notes say so. The mean insertion (1.93 ns slow, 1.25 ns typical, 0.85 ns
fast) has no counterpart in a model, whose clock tree arcs give only the
earliest sink (an accumulator SRAM) and the latest register. A model
figure moved by 20 ps (``tests/cases/model_offset``) fails the comparison
(``FAIL slow setup s_axis_tvalid: +20.1 ps``).

Other views
-----------

``flow/handoff_netlist.tcl`` writes ``meerkat_trr_pg.v`` from
``final.odb`` with ``-include_pwr_gnd`` and without the fill cells, as
``final.v`` is written. All 129,241 instances connect ``VDD`` and ``VSS``,
the SRAMs by ``VDD!``, ``VDDARRAY!`` and ``VSS!``. The sky130 reference
netlist comes with a summary of 88,635 cells, 4.03 mm2 and twelve SRAMs
(eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` and four
``sky130_sram_1kbyte_1rw1r_32x256_8``). ``scripts/handoff_manifest.py``
writes the manifest and lists the changed files when the tree is dirty.

Not checked
-----------

The SDCs were read back at the slow corner only. The GDS, LEF, SPEF and
Liberty files are copied from ``build/pnr`` and not checked again here.
The netlist with supplies has not been through LVS, and the sky130
netlist is not timed beyond its synthesis estimate. The models were
compared on 10 ports and the clock, in functional mode, at zero input
slew and a 10 fF load. The scan shift mode has no model.
