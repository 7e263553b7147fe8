part-signoff-2: the partition's sign-off run again, with its figures recorded
============================================================================

``signoff run signoff/hsr_part.toml -j 6 --record --out build/signoff/hsr_part`` on the same layout as
part-signoff-1 (part-route-03), so that ``runs/signoff.csv`` holds the partition's figures. The verdict and
figures are those of part-signoff-1: 20 checks pass; routing, IR, DRC, LVS, slack, clocks and electrical stay open
on their pending rows; record failed only on its pending row, which waited for this run and is removed.

Figures written: setup slack -510.2 ps, hold slack -113.6 ps, power 104.8 mW, wire 393,590 um, cell area
5,382.5 um2, die 14,891 um2, 31,718 timed endpoints, 28,153 cells at synthesis.

The partition's committed floorplan is now the 60 um band (part-grt-10); these figures belong to the 50 um one and
move once that floorplan is routed and run again with ``--record``.
