Clock tree of the top with clock gates
=====================================

The top's tree is built by ``flow/config/backend_helene_stm_trunk.tcl``: a trunk from the ``clk`` pin up
the spine, equal branches to the four pair taps, the banks' clock pins on the taps, and the spine's
registers behind a root buffer of each pair whose tree the tree builder makes. A chain of delay buffers
ahead of each root brings the spine's registers to the mean of the banks' registers at SS, which is the
bank pin plus the 172.7 ps that the bank's SS view gives.

Once the spine's datapath registers were gated (67 inferred gates over 7,240 flops), that structure no
longer balanced. Four runs of the clock-tree stage on the same placed netlist found why:

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - spine registers at SS (ps)
     - skew through the hierarchy
     - setup WNS after repair
   * - cts-2a
     - gates left on the register tree, their output nets listed for the tree builder
     - 410 to 587
     - 176 ps
     - -102.4 ps
   * - cts-2b
     - the balance read the timer's instance names (``a[1]_reg``) against the database's
       (``a\[1\]_reg``), so it had counted only registers without brackets; fixed
     - not usable
     - not usable
     - not usable
   * - cts-2c
     - the gates on a root of their own per pair, ahead of the tap
     - 386 to 516
     - 129.8 ps
     - -105.5 ps (``lookup_rsp_ready`` to a gate's enable)
   * - cts-2d
     - registers loaded on a port's handshake left ungated (936 flops)
     - 350 to 464
     - 114.5 ps
     - -57.5 ps (``lookup_req_evict`` to a gate's enable)
   * - cts-2e
     - the evict path's leaf register ungated too; each gate balanced on its own
     - 392 to 460
     - 67.8 ps
     - -23.8 ps (a spine chain's last flop to ``scan_out[32]``)

Attempt 2b also dropped the tree builder's call by an editing slip, which left every tree unbuilt; the
numbers of that attempt mean nothing and are left out.

Two causes remained after 2c and 2d:

- A gate clocks its registers one gate and one small tree later than a register on the root, so the gate
  itself must be clocked earlier, and its enable must settle that much earlier too. An enable that comes
  from a port (``lookup_rsp_ready``, ``wb_ready``, ``fill_valid``, the lookup request and its evict bit) has
  500 ps of the cycle taken outside, so those registers (the port registers, 960 flops) keep their
  multiplexer and stay ungated. Synthesis names them in ``ungated_registers``.
- Gates with few registers (``sel_read_slot``, ``sel_read_tag``) have a one-level tree and clocked their
  registers at 350 ps, 80 ps before the gates of the write-back buffer. Each gate is now balanced on its
  own, with delay buffers ahead of its clock pin.

The tree builder builds nothing behind a gate that it did not build itself, so the gates stay on the
register tree while it runs and move to their own root afterwards.

In cts-2e the trunk reaches the bank pins at 260.5 ps at SS, against the plan's 230 ps for the top. The
bank's own tree takes 172.7 ps of its 330 ps, so the registers of both levels lie between 392 and 460 ps,
inside the 595 ps insertion and the 100 ps skew of the specification. 6,280 of the spine's 7,771 flops
sit behind 61 gates.
