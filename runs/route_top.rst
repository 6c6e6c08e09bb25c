Top to GDS, first pass
======================

The top was taken from placement through scan stitching, its clock tree, repair after the tree and at
global route, detailed routing and the GDS merge with the routed partition (run route_top_a, with the
flow settings of the commit that adds the top's tree and routing). The netlist was the one synthesized
before the partitions' scan outputs were passed to the ports.

- Chains 32 to 38 take the core_clk flops in bands of about 2,323, stitched by location, and chain 39
  takes the rt_clk flops. The partitions' chains pass through the copies.
- The tree builder balances the top's registers and soft SRAMs against the insertion that the partition
  views carry, and repair after the tree only sizes and adds buffers, since its buffer removal left paths
  over 1 ns short when timed in full.
- The flow's final report gives -14.3 ps of setup slack (TNS -51 ps) at SS and +7.2 ps of hold slack at
  FF, with no router violation.

On the netlist of the current commit the placement moved: the CI run placed the top at -182 ps (TNS
-0.88 ns), worst from the parser's south slice to the SW partition's grid copy. The stitch also had to
learn that the RTL now wires the partitions' scan outputs to the ports, and the functional SDC that chain
39's ports belong to rt_clk, which the early sign-off run found as an unbounded crossing.

Not run on the top: the full sign-off, flat timing over the four partitions, the 40-chain scan shift
simulation, the IR sum of both levels and the hand-off views.
