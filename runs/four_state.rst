Four-state simulation after reset
=================================

``scripts/four_state.py`` runs ``tb/four_state_tb.sv`` in Icarus 13 and passes
when no control signal is unknown at any edge after the shortest legal reset.
Icarus cannot read the RTL as written, because ``pimc_lattice`` has unpacked
array parameters::

    rtl/pimc_lattice.sv:33: sorry: unpacked array parameters are not supported yet.

So we simulate the RTL as Yosys elaborates it, not the source text. The script
reads the sign-off file list with ``read_slang --keep-hierarchy``, runs
``hierarchy``, ``proc`` and ``check -assert``, and writes a netlist of 511
uniquified modules (one per instance, with the instance names kept) with
``write_verilog``. Nothing is flattened or mapped to cells. The ICG and the
tie cell that the RTL instantiates are modelled from their Liberty groups (the
ICG as a latch that is open while ``CLK`` is low and passes ``ENA | SE``), and
the SRAMs use the project models, so their contents start unknown. The RTL's
immediate assertions survive elaboration, and a failed one fails the run.

Stimulus
--------

The clock runs at 1,017 ps (508 ps low, 509 ps high). ``rst_n`` is low from
time 0 for exactly six rising edges, the minimum of the specification
(*Clock, reset and acceptance*). Every other input is unknown for the first
three edges and idle (all zero, ``scan_en`` low) for the last three. After the
release the bench idles for 400 cycles and then sends 48 frames: an RX strobe
in slot 0 of every frame and a TX strobe five edges later, with random samples.
The TX side words carry an ``ID`` read in frames 2 to 5 and a status read in
frames 30 and 31, so that the ring and the reply path run too. The run ends
240 cycles after the last frame.

Checked signals
---------------

Values are taken at every rising edge, as a register would sample them.

=====================================  ======================  ====================================
signal                                 from                    rule
=====================================  ======================  ====================================
``rx_out_valid``, ``rx_out_side``      fifth edge after        0 or 1
                                       ``rst_n`` falls
``rx_out_data``                        same                    0 or 1, and 0 with ``rx_out_side``
                                                               while ``rx_out_valid`` is 0
``scan_out``                           end of reset            0 or 1
lane ``rst_n``, ``tx_valid``,          end of reset            0 or 1, in each of the four lanes
``tx_frame``, ``rx_valid``,
``out_valid``, ``ring_in_valid``,
``ring_out_valid``
lane ``tx_data``, ``rx_data``,         end of reset            0 or 1 while their strobe is high;
``out_data``, ``ring_in_data``,                                unknown bits while it is low are
``ring_out_data``                                              counted and reported
=====================================  ======================  ====================================

The lane pins are read through hierarchical references
(``dut.u_lane0.out_valid`` and so on), so the bench runs unchanged on the RTL
in a simulator that accepts it. As a check that the run is not idle, the bench
also requires 48 output strobes with the first one 96 edges after the first RX
strobe (``L_OUT``), and the twelve reply words of the two requests, the first
five being the ``ID`` value 0xE1A0.

Passing run
-----------

``python3 scripts/four_state.py`` (exit status 0, 27 s)::

    four_state: Yosys elaborated pimc_top into 511 modules in 5 s
    four_state_tb: 1415 edges, reset released after edge 6
    four_state_tb: 48 RX strobes, 48 output strobes, the first 96 edges after the first RX strobe
    four_state_tb: 12 reply words on rx_out_side
    four_state_tb: 0 unknown control or strobed data samples
    four_state_tb: 0 data samples unknown while their strobe was low
    four_state_tb: 0 cycles with rx_out_data or rx_out_side not 0 while rx_out_valid was 0
    four_state_tb: PASS
    four_state: Icarus ran in 18 s, 0 assertion failures
    four_state: PASS (26 s)

No data pin was unknown even with its strobe low, although the SRAMs start
unknown, which agrees with the rule that the fill counts keep SRAM contents
away from every output.

Failing run
-----------

In a copy of the elaborated netlist, the ``running`` flag of the frame counter
in ``pimc_rx_io`` lost its reset (``assign _0561_ = rst_n ? _0226_ : 1'h0``
became ``assign _0561_ = _0226_``). The flag holds itself, so the unknown
survives reset. ``python3 scripts/four_state.py --netlist <copy>`` (exit
status 1, 24 s)::

    four_state_tb: edge 18: u_lane0.tx_frame is 0000000000000000000000000000000X
    four_state_tb: edge 19: u_lane0.tx_frame is 0000000000000000000000000000000X
    ...
    four_state_tb: edge 21: u_lane3.tx_valid is 0000000000000000000000000000000X
    four_state_tb: 48 RX strobes, no output strobe
    four_state_tb: 0 reply words on rx_out_side
    four_state_tb: 26792 unknown control or strobed data samples
    four_state_tb: 19031 data samples unknown while their strobe was low
    four_state_tb: FAIL
    four_state: assertion failed at pimc_top_elaborated_bad.v:27085, 22882 ps, in four_state_tb.dut.u_lane3
    ...
    four_state: Icarus ran in 16 s, 130756 assertion failures
    four_state FAIL: the simulation did not pass (vvp exit status 1)

Limits
------

* The netlist is Yosys's reading of the RTL. Its unknowns can differ from the
  source's: a multiplexer with an unknown select merges both inputs, where an
  ``if`` in the source takes the ``else`` branch. A clean run here is therefore
  a little more pessimistic than a source-level run, but it is not one.
* Only the ``ID`` and status requests are sent. Writes, lane restarts,
  re-acquisition and dropped strobes are not exercised under four-state.
* A failed assertion is reported by its line in the generated netlist and its
  instance, not by its line in the RTL, because Yosys does not keep the source
  position on assertions.
* Unknown inputs are only applied during reset. Unknown inputs after reset are
  not legal stimulus and are not tried.
