route-5: the routing chain rebuilt on a new machine, and where the detours come from
====================================================================================

The machine of the earlier runs was replaced, and its build folder with it. ``make build/flow/final/mangabey.odb`` rebuilt synthesis, floorplan, scan, power grid, placement, tree, routing and finishing from commit ``46d16c9``, whose flow is that of ``route-4`` (``a7ba017``). Eight threads on cores 0 to 7. Synthesis took 45 s, placement 102 s, the tree 201 s with 31 s of shift-mode hold repair, routing 5,226 s and finishing 62 s (``runtime.txt`` of each stage).

Each figure equals that of ``cts-5`` and ``route-4``: setup -0.07 ns after the tree's repair, 26 shift-mode hold buffers, the first antenna round of 53 nets, 0 router markers, and in the finishing session setup -1.41 ns (TNS -11.19 ns) at the slow corner. The layout is that of ``route-4`` (picture ``route-4.png``). Routing took 1,000 s less than the 6,223 s of ``route-4``, whose time had counted a stopped first start.

Where the detours come from
---------------------------

``scripts/net_detours.tcl`` lists the routed nets whose wire is longest against their pins' half perimeter, and the summed length of the global router's guides beside it (``runs/route-5-detours.txt``, first rows)::

    net                                          pins   hpwl_um   wire_um  guide_um  ratio
    u_core.u_step_scheduler/lane_a\[5\]             5     612.1    2825.4    3103.2   4.62
    u_core.u_step_scheduler/net5461                 4     744.4    3214.3    3888.0   4.32
    u_core.table_addr\[4\]                          4     737.1    2946.5    3376.8   4.00
    u_core.u_step_scheduler/lane_c\[26\]            3     473.2    1801.0    2102.4   3.81

On every listed net the guides are as long as the wire or longer, so the detours are the global router's, and the detailed router followed them. ``route-4`` had put them down to the detailed router; that was wrong. The guides of ``net5461`` (driven by ``rebuffer5461`` at (1,645, 1,142) um, loads at (1,476, 1,448) and (1,702, 1,661) um) run west on Metal5 along y = 1,140 um and y = 1,195 um to x = 352 um, climb on Metal4 past the west end of SRAM 4, and return east on Metal5 along its north edge at y = 1,444 um. The straight way north crosses SRAM 5, which blocks Metal1 to Metal4, and the vertical layers inside the routing range are Metal2 and Metal4, so a net can cross an SRAM row only in the three channels: west of the left SRAMs, the 336 um channel between the columns (x = 1,147 to 1,483 um), and east of the right SRAMs. The global router sent this net round the west end instead of through the middle channel, which suggests that the middle channel's vertical capacity was spent; its congestion report was not read for this. A route that keeps such nets short needs more vertical room between the SRAM rows, or the logic that drives them placed beside them; neither was tried. The ECO rounds repair the nets that the extraction shows (``eco-4``, ``eco-5``).

``scripts/net_detours.tcl`` stops with FLW 901 on a database without routes (seen on the tree database).
