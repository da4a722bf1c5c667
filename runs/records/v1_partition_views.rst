Partition views v1: early and routed views compared
===================================================

The top of run t6 was built against partition views written from the
partition's clock-tree database with placement parasitics, and missed hold
by up to 29.7 ps at sign-off, which reads views of the routed partition.
Both sets were written from the databases of run r1, one corner a session,
and compared arc by arc (596 arcs):

.. list-table::
   :header-rows: 1

   * - arc, routed view less early view
     - FF mean (ps)
     - FF range (ps)
     - SS mean (ps)
     - SS range (ps)
   * - ``max_clock_tree_path``
     - +7.8
     -
     - +3.9
     -
   * - clock to output (92 arcs)
     - -40.1
     - -75.7 to -28.2
     - -81.6
     - -147.5 to -37.3
   * - input hold (250 arcs)
     - +9.4
     - -4.5 to +20.2
     - +23.8
     - -10.0 to +44.1
   * - input setup (250 arcs)
     - -8.0
     - -19.2 to +135.3
     - -22.4
     - -44.5 to +110.4

The placement estimate charges the partition's port wires more than
extraction does, so the early view launches its outputs later and asks less
hold of its inputs than the routed partition. A top repaired against it
leaves hold short on both sides of every partition pin. The top is therefore
built against the routed partition's views (``VIEW_SOURCE = 6_final``),
and starts only once the partition is routed.
