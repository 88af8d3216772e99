===========================
Size: walk contexts (S96, S32)
===========================

The first synthesis of the full RTL at the planned 96 contexts gave 170,274
cells, 34,210 of them flops, over twice the planned 78,000. The walk engine
took 137,836 cells (22,875 flops), about 1,400 cells a context.

=========== ========= ========
Unit        S96       S32
=========== ========= ========
vmw_walk    137,836   45,123
vmw_cache   7,286     7,154
vmw_zero    6,878     6,818
vmw_rsp     6,586     6,563
vmw_axi     6,304     6,163
vmw_front   3,043     2,898
vmw_pass    2,304     2,304
total       170,274   77,057
=========== ========= ========

The cell count scales with ``CONTEXTS``; at 32, the bottom of the accepted
range, the block comes nearest the plan, so 32 was set. The miss benchmark is
normalized to ``CONTEXTS`` and reads 88%. Later timing work on the walk engine
raised the block to 78,442 cells.
