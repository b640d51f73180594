slice-run-8
===========

The slice built from synthesis on commit 37615cd with 6 threads, on the RTL without the three
registers that synthesis had merged with equal copies (the arrival report's token and generation,
the miss count and the bank's half select) and with ``wait_fill_q`` packed. The comparison of
``slice-run-7``'s netlist with its RTL had left 10 outputs and 97 registers unpaired through those
merges and through the transposed names of the unpacked ``wait_fill_q``.

Build
-----

Global routing ended without overflow on 452,137 um, and the repair on its parasitics left setup at
+0.2 ps and hold at the flow's margin::

    Total          1740355        647862           37.23%             0 /  0 /  0
    final |       1 |     112 |       20 |      0 |     6 |    +0.0% |    0.218 |        0.0 |        0.0 |      0 | u_queue/g_field\[5\].u_gate/u_icg/ENA
    [INFO RSZ-0032] Inserted 107 hold buffers.

Detailed routing ended clean after seven passes (14,384, 2,585, 2,092, 46, 2, 2 and 0 violations)
in 24 minutes on 15.6 GB.

ECO stage
---------

One round left setup 0.5 ps short on the extracted wires, which sign-off confirmed on the same
database (``-0.000494 ns``, ``u_input/head_valid_q`` to ``u_queue/e3_select_q[25]``, 2 of 11,804
endpoints). The round repairs on the global router's estimate of the new nets, and the extraction
read them longer. The stage now allows the slice a second round on the extracted wires (commit
0afdb46), and was run again on commit 95c752a::

    eco before: setup -21.9 ps, hold 3.3 ps, setup TNS -235.0 ps, 6 slew, 0 capacitance
    eco: 7 memory clock buffers
    eco round 1: 279 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 1: setup -0.5 ps, hold 0.8 ps, setup TNS -0.6 ps, 0 slew, 0 capacitance
    eco round 2: 95 nets of new, resized or moved cells rerouted
    eco: the router left 0 violations after 10 passes
    eco after round 2: setup 3.8 ps, hold 6.2 ps, setup TNS 0.0 ps, 0 slew, 0 capacitance

The ingress change of commit 748a81f, made while the slice was being built, changed the slice's
synthesis stamp, which hashed every RTL file. Synthesis was run again and gave a netlist identical
to this run's, byte for byte. The stages after synthesis now follow the content of the netlist
(commit 95c752a), and the databases of this run were kept.

Sign-off
--------

The first whole run with ``--record`` passed every check and failed only because the pending row of
the RTL comparison no longer had a miss under it::

    FAIL  rtl          6 of 7 items passed, 148 s
            fail pending/*: nothing fails under the pending row lsq_slice:rtl: remove the row

The row was removed, and the second whole run with ``--record`` ended::

    SIGNOFF PASS lsq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The comparison with the RTL now pairs every output and register and took 148 s, where the unpaired
registers had kept it searching for about 3,100 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-run-7``
     - ``slice-run-8``
   * - setup at SS
     - +3.3 ps
     - +3.8 ps (``u_queue/replay_token_q[5]``); arrival stage +3.9 ps (``u_queue/e3_select_q[2]``)
   * - hold at FF
     - +1.7 ps
     - +6.2 ps (``u_queue/replay_mask_q[0]``)
   * - clock slew at TT, port-register skew, insertion delay
     - passed
     - 38.3 ps, 20.2 ps, 299 ps
   * - static drop, VDD and VSS
     - 0.67%, 0.66%
     - 0.67%, 0.66%
   * - routing, DRC, LVS
     - clean
     - clean
   * - RTL comparison
     - 97 registers, 10 outputs unpaired
     - passes
   * - cells, final
     - 37,335
     - 37,705 (1,255 hold buffers)
   * - power at the workload
     - 36.5 mW
     - 36.5 mW

The mutant draw leaves two survivors, a queue field's clock gate with its clock inverted and the lost
reset of the miss request register; the specification's verification section says why neither can
be killed at the register-transfer level. Every figure rests on the memories' typical-only views.
