====================================
Top placement: the scan_out budget
====================================

The first full placement of ``cseq_top`` (run ``top_place1``, commit 1543df1)
reached detailed placement with a worst setup slack of −104.1 ps and a total of
−574.9 ps at SS, with ideal clocks. All eight failing endpoints were
``scan_out[0]`` to ``scan_out[7]`` in functional mode; every other endpoint met
with +27 ps at ``u_sched1/gnt_delay[0]``.

Each top chain ends in ``u_chan7``, at the east end of the row, and its
``scan_out`` pin is on the west edge. The path is the partition's 208 ps from
clock to pin and about 550 um of buffered wire (419 ps), and the functional
constraints gave the port the 555 ps output delay of a core_clk data port.
Nothing outside reads ``scan_out`` in functional mode: the tester samples it
only in shift, where the same path has 10 ns.

The functional constraints then took no outside budget at ``scan_out``
(output delay 0), and the sign-off configuration stated the same. Run
``top_place2`` (commit 548607d) placed the same netlist again. From
``top_place3`` on, the port kept a token 100 ps of output delay, and the chains
now end beside the port, with functional setup to it false (*Kythnos-CSEQ top
floorplan*, section Scan).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``top_place1``
     - −104.1
     - −574.9
     - 8 (``scan_out``)
   * - ``top_place2``
     - +86.1
     - 0
     - 0

Both runs use the partition's SS abstract written from its placed database and
the SRAM's typical-only view, so the figures are estimates until the clock
trees and routing are in. Shift mode was not re-timed in this run.
