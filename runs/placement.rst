Placement
=========

Five placement runs have been made of the whole tile. The first two, on the netlist without clock gates, decided the present shape of the flow; gpl-1 and gpl-2 are on the netlist with clock gates.

place-0: timing-driven placement and repair
-------------------------------------------

On the netlist of commit 0911a85 (224,999 cells), timing-driven global placement with scan stitching took about 40 minutes, and repair_timing then faced 37,299 failing endpoints at a WNS of -2,410 ps:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS       | StTNS     | EnTNS       | Viol  | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -2410.265 | -262495.2 | -27080224.0 | 37299 | u_pred.u_cfl.scaled[3][14]/SE

The flow then left scan_en free, with only its hold timed, so that its fan-out to every SE pin would be buffered; the worst endpoints were SE pins at the end of that unbuffered net. repair_timing had not finished after 42 minutes and was stopped. Since then, global placement is a stage of its own without timing-driven iterations (CI ends there), and the placement stage runs repair_design without repair_timing, whose failing paths need RTL changes first. An earlier development run on a 210,332-cell snapshot had shown the same picture at global placement (WNS -1,023 ps, some 12,000 failing endpoints), led by a path from the predictor's edge release into the edge builder's corner-store clear, which the edge builder's later rework shortened.

gpl-1 and gpl-2: global placement with clock gates
--------------------------------------------------

Run gpl-1 (commit f9499dc) placed 179,840 synthesized cells, 601 inferred clock gates and 30,583 scan flops in 16 chains of 1,911 or 1,912, in a core of 355.3 x 177.7 um at 54% starting utilization (57.3% after scan and port buffers). Its worst path was core_rst_n to out_valid:

.. code-block:: text

   slack_ps  from   to      startpoint                        endpoint
     -986.8  top    top     core_rst_n                        out_valid
     -981.5  edge   pred    u_edge.edge_desc[22]$_DFF_P_/QN   u_pred.u_nondirectional.u_dc.quotient_in_q[12]$_DFF_P_/D

With 400 ps outside on the reset and 500 ps outside on out_valid, the AND gate behind out_valid and the wire across the tile had 70 ps. The reset comes from a synchroniser register that abuts the south pin, so its budget is now 150 ps, which leaves 320 ps (commit db0d0ff). Run gpl-2 (commit db0d0ff) is otherwise the same placement:

.. code-block:: text

   tns max -1495819.00
   wns max -981.50
   worst slack min 7.12

Its worst paths all start at a descriptor register of the edge builder (edge_desc, the block size) and end at the DC dividers' quotient registers in the non-directional and CfL engines. Of their 1,929 ps, about 800 ps are slew on nets that global placement leaves unbuffered (an INVx1 driving 49 fF at 790 ps of slew), and the rest is the dividers' start-cycle logic, which takes the block size straight from the edge builder's output. The engines need that logic registered behind the descriptor, and the transform's paths (record Inverse transform: three attempts) need their own restructuring, before timing repair can be judged.

The picture shows global placement without region constraints. The transform (orange) fills the west around its stacks, the edge builder (green) its channel and much of the south band, and the predictor (blue) the east half; the parser (red) sits south-west rather than in a strip by the ``in_`` pins, and reconstruction (purple) near the CfL SRAM rather than by the ``out_`` pins. Fences for the parser and reconstruction are not yet in the flow.

place-1: repair_design and legalization
---------------------------------------

From gpl-2, run place-1 (commit 9e6819e) repaired slew and capacitance (837 slew and 48 capacitance violations, 4,573 buffers inserted, 359 cells resized) and legalized the placement, without repair_timing:

.. code-block:: text

   tns max -599613.75
   wns max -646.54
   worst slack min 7.04
   Design area 37415 um^2 59% utilization.

   slack_ps  from   to      startpoint          endpoint
     -646.5  edge   edge    u_edge.g60268/QN    u_edge.g60174/ENA

With the nets buffered, the worst paths are inside the edge builder and end at the enables of clock gates that synthesis inferred: a control flop's state fans out through about 15 levels of write-enable decode (1,575 ps) to the gates of the build buffers. Before the clock gates were inferred the same decode drove each flop's hold multiplexer, so the decode, not the gate, is the cause; it needs a registered decode a cycle ahead. The global route for the congestion estimate had not finished its overflow iterations when this record was written.
