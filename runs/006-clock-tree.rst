Clock tree: planned trunk against the tree builder
==================================================

The plan called for a placed trunk from the southwest pin to a central
distribution point and an H-tree of equal branches below it. Three trees
were built on the same placed design and judged at the slow corner over
flip-flops.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - Trunk of eight repeaters to (1,792, 998) um, tree builder below its
       taps with the gated nets listed
     - up to 3.86
     - 1.59
   * - The same trunk, tree builder over the whole clock below it
     - 2.77 to 2.87
     -
   * - ``buf_16`` root at the pin, tree builder below it (cluster 8,
       ``buf_8``/``buf_16``, skew bound 0.25 ns, slew aim 150 ps)
     - 2.263
     - 0.296

The die centre lies over the delay line, so the distribution point had to
sit east of it, and the lanes in the south and north bands are then no
nearer to it than to the pin. Below the listed taps the builder left the
gated subtrees unbalanced. The builder's own tree keeps both figures inside
their limits (3.0 and 0.6 ns) with margin, so it was kept, and the plan now
describes it.

The SRAM clock pins are hung, each through its own buffer, on the tree net
that reaches them about 0.7 ns ahead of the mean flip-flop. At the slow
corner they lead by 0.61 to 0.72 ns, which the clock check reports apart.
The worst setup path is then a lane integrator (+0.861 ns) and the 2P read
into its capture register has about +0.95 ns. The worst hold path at the
fast corner runs into a delay-line macro's address (+0.087 ns).
