Clean-checkout CI run and flat timing of its finals
===================================================

``make -k ci`` on a fresh clone of 1ab9fe7 with an empty HOME and eight threads, as ``.ci/run`` calls it. It rebuilt every
level from the RTL: the flow part took 1,163 s, and the mutant check 1,260 s.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   fse_front, fse_lane: PASS design, PASS bench (tested in place through the top's bench)
   early runs, every level: PASS placement, exceptions, constrained, sdc

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup (ps)
     - Final setup (ps)
     - Final hold (ps)
     - Router DRC
     - Unrouted nets
     - Cells
   * - ``fse_lane``
     - +30.6
     - -11.5 (pending)
     - +9.6
     - 0
     - 0
     - 73,517
   * - ``fse_front``
     - +28.7
     - +4.2
     - +8.9
     - 0
     - 0
     - 63,928
   * - ``fse_tile``
     - +17.4
     - +6.8
     - +8.3
     - 0
     - 0
     - 59,578

The lane and the front end came out equal to the digit with the run of r06, at the same thread count. The tile
differs, since its constraints changed in between (the scan pins' paths cut in func). Its global route had 1,006
edges over their reduced capacity, against 164 in r06, and detailed routing still left no marker; the congestion map
has not been read yet.

Flat timing of these finals (``make flat-timing``, every loaded driver annotated):

.. code-block:: text

   FAIL flat_func_slow_setup: worst slack -26.3 ps, total -701.8 ps
   FAIL flat_func_slow_hold: worst slack -1.9 ps
   PASS flat_func_fast_setup: worst slack 186.7 ps
   FAIL flat_func_fast_hold: worst slack -11.3 ps, total -76.3 ps
   PASS flat_shift_slow_setup: worst slack 5937.4 ps
   FAIL flat_shift_slow_hold: worst slack -1.9 ps
   PASS flat_shift_fast_setup: worst slack 6639.2 ps
   FAIL flat_shift_fast_hold: worst slack -11.3 ps, total -76.2 ps

The flat misses are at the tile's own ports: ``u_output.res_data`` to the ``res_data`` pins (setup) and ``res_ready`` and
``ev_data`` into the east and west registers (hold). Flat, the port budgets count from the mean clock arrival over
every register of the tile, partitions included, where the top alone counts over its own registers, so the east and
west registers sit further from the reference. The worst path across a partition boundary has +13.5 ps. The next step
is to balance the top's port registers against the flat mean, or to keep that much margin at the top's ports.

The equivalence check failed on the front end's final netlist (the lane's and the top's passed):

.. code-block:: text

   FAIL fse_front: exit 1 after 147 s, Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: cmd_sites[105] (index 0)
   suspect: output7355 (BUFx6f_ASAP7_75t_SL) net cmd_sites[105], may have to be the complement of the golden's cmd_loc[197]

The front end's placed netlist of the same run proved equal in 43 s. Reading the databases stage by stage showed that
from the clock-tree stage on, ``output7355`` and ``output7095`` (the buffers of ``cmd_sites[105]`` and ``cmd_loc[197]``)
both take ``net9158``, the input side of inverter ``_053969_``, where the placed netlist has ``net7355`` and ``net7095``.
So ``cmd_sites[105]`` carries a value of the ``cmd_loc[197]`` path instead of its own. The clock-tree stage reorders the scan chains and repairs timing; which of the two
moved the pin is not found yet. The miss stands in ``signoff/pending``, and CI holds it there.
