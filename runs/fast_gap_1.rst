The released layouts against the 888 ps grade
==============================================

Before any change for the 1.125 GHz grade, the four databases of release 1.1 were timed against the fast
grade's constraints: the closed and the recovered tile and top, as built at aaaac08, under the fast grade's
configurations (``signoff/moe_tile_fast.toml`` and the rest, whose files were pointed at those databases) with
``signoff run --only timing``. The sign-off command extracts the layouts itself, so the slacks are on its own
parasitics. The configurations read the committed constraints with ``CORE_PERIOD_PS`` at 888 (commit
f0def17), and the top read the released tiles' timing views, written at 941 ps.

``make path-classes`` then sorted every endpoint of each run by path class, setup at SS and hold at FF, and
timed each failing setup path again on the run's own layout and parasitics to list the cells on it by
threshold voltage. These are the cells that the class would need faster. No released cell is SLVT.

What sign-off printed
---------------------

::

    moe_tile (closed):      fail setup/func/SS: -0.022864 ns, g_row[1].g_col[3].u_pe/east_bank -> product[14];
                            40 of 5645 endpoints miss, by 0.33 ns in all
    moe_tile (recovered):   fail setup/func/SS: -0.04795 ns, g_row[6].g_col[0].u_pe/east_bank -> product[15];
                            259 of 5645 endpoints miss, by 8.12 ns in all
    moe_engine (closed):    fail setup/func/SS: -0.018022 ns, act_data[136] -> u_dispatch.u_act_skid.out_data[136];
                            31 of 41640 endpoints miss, by 0.2023 ns in all
                            fail min_period/func/SS: -0.033352 ns, u_tile_0_0/clk; 16 of 16 endpoints miss
    moe_engine (recovered): fail setup/func/SS: -0.047906 ns, u_drain.g_lane[1].u_lane.x_factor[2] -> product[31];
                            1768 of 41640 endpoints miss, by 37.04 ns in all
                            fail min_period/func/SS: -0.048735 ns, u_tile_0_0/clk; 16 of 16 endpoints miss

Hold passed at FF in all four. The tiles' clock pins fail their minimum period at the top because the
released tile views carry the tile's own worst path at 941 ps, which the tile misses at 888 ps.

Tile, by path class
-------------------

Closed (``moe_tile``):

==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====
Class               Setup ends  Miss   Worst ps  Hold ends  Miss   Worst ps  Cells  RVT  LVT  SLVT
==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====
Multiplier          1,024       37     -22.9     1,024      0      12.2      402    126  276  0
Sum hop             256         3      -18.3     256        0      3.4       59     14   44   0
Tile ports          189         0      6.2       188        0      17.1      31     10   20   0
Column add          1,920       0      11.5      1,920      0      9.3       0      0    0    0
Operand pipeline    2,572       0      18.0      2,572      0      5.3       8      2    5    0
==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====

Recovered (``moe_tile_eco``):

==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====
Class               Setup ends  Miss   Worst ps  Hold ends  Miss   Worst ps  Cells  RVT  LVT  SLVT
==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====
Multiplier          1,024       203    -48.0     1,024      0      12.2      1,335  879  456  0
Column add          1,920       32     -46.6     1,920      0      9.2       982    748  234  0
Sum hop             256         24     -30.2     256        0      3.4       188    73   114  0
Tile ports          189         0      6.4       188        0      17.1      49     22   26   0
Operand pipeline    2,572       0      17.5      2,572      0      5.3       14     6    7    0
==================  ==========  =====  ========  =========  =====  ========  =====  ===  ===  ====

The sum hop here is its half inside the tile, from the ``north_sum`` pins to the ``south_sum`` registers and
from those registers to the ``south_sum`` pins. The multiplier class ends at the product registers, and its
worst paths start at the bank select (``east_bank``). The cell counts come from the session on the run's
layout, which reads a few output budgets harsher than sign-off: it lists cells for tile ports although
sign-off finds no miss there.

Top, by path class
------------------

The top is timed with the tiles by their views, so its sum hop is the wire and the tiles' arcs between two
tiles, and the accumulator class starts at the bottom row's ``south_sum`` pins.

Closed (``moe_engine``):

===========================  ==========  ====  ========  =========  ====  ========  =====  ===  ===  ====
Class                        Setup ends  Miss  Worst ps  Hold ends  Miss  Worst ps  Cells  RVT  LVT  SLVT
===========================  ==========  ====  ========  =========  ====  ========  =====  ===  ===  ====
Stream ports (other)         1,026       12    -18.0     658        0     25.3      145    131  13   0
Drain and result FIFO        4,368       15    -16.6     5,682      0     11.0      266    90   176  0
Assignment                   1,499       1     -10.9     1,886      0     14.4      20     8    11   0
Scheduler                    2,241       2     -9.3      2,253      0     14.7      31     3    28   0
Dispatch                     2,157       1     -1.4      2,181      0     12.2      23     6    17   0
``res_ready``                1,251       0     4.6       9          0     32.3      0      0    0    0
Accumulator read-add-write   3,672       0     21.9      3,611      0     11.5      0      0    0    0
Sum hop                      1,536       0     26.8      1,536      0     27.5      0      0    0    0
``asg_valid``                311         0     29.0      2          0     29.9      0      0    0    0
APB crossing                 1,430       0     109.7     1,475      0     11.8      0      0    0    0
Skew unit                    18,378      0     149.3     18,444     0     6.9       0      0    0    0
Tile ports                   3,110       0     149.5     3,110      0     32.0      0      0    0    0
===========================  ==========  ====  ========  =========  ====  ========  =====  ===  ===  ====

Recovered (``moe_engine_eco``):

===========================  ==========  ====  ========  =========  ====  ========  =====  =====  ===  ====
Class                        Setup ends  Miss  Worst ps  Hold ends  Miss  Worst ps  Cells  RVT    LVT  SLVT
===========================  ==========  ====  ========  =========  ====  ========  =====  =====  ===  ====
Drain and result FIFO        4,423       276   -47.9     5,684      0     13.3      1,770  1,383  387  0
Scheduler                    2,170       133   -47.9     2,256      0     14.6      1,196  1,052  144  0
Dispatch                     2,317       137   -47.8     2,185      0     12.1      842    742    100  0
Accumulator read-add-write   3,616       77    -47.7     3,611      0     11.5      503    454    43   0
Assignment                   1,515       83    -47.6     1,894      0     14.0      358    321    35   0
APB crossing                 1,430       34    -47.5     1,471      0     11.8      84     80     4    0
``asg_valid``                311         298   -27.5     2          0     39.9      906    712    193  0
``res_ready``                1,251       527   -25.3     7          0     34.3      1,434  1,139  294  0
Stream ports (other)         862         181   -22.0     584        0     25.3      1,638  1,574  63   0
Sum hop                      1,536       0     16.9      1,536      0     28.4      0      0      0    0
Skew unit                    18,378      0     128.3     18,444     0     6.9       0      0      0    0
Tile ports                   3,110       0     140.0     3,110      0     33.2      0      0      0    0
===========================  ==========  ====  ========  =========  ====  ========  =====  =====  ===  ====

The reset, scan port, weight input and other classes keep over 50 ps of setup in both and are left out of
the tables (``path_classes.txt`` in each run's folder has them). The APB crossing is bounded by one core
period (the ``set_max_delay`` of the constraints), so it loses the same 53 ps as a path inside the clock.

Reading
-------

The closed levels miss by 18 to 23 ps, which is the 53 ps of period less what they held at 941 ps. Every
class with a miss runs between registers of one clock in one unit, or from a stream port into its first
registers, and none needs more than one level of the tile or the top. The recovered levels miss by up to
48 ps in almost every class, because the recovery spent all slack above 5 ps on RVT cells. The port classes
lose the most of their budget: ``asg_valid`` and ``res_ready`` go from +4.5 and +4.7 ps at 941 ps to -27.5
and -25.3 ps, as the 53 ps of period less the 21 and 23 ps that their budgets shrink.

No class needs a change of the RTL. The closed levels need about 20 ps, which faster cells on a few hundred
paths give: the cells on the failing paths are 402 in the tile and 485 in the top, and none is SLVT yet.
The plan for each class is in the specification, section Speed grades.

Unchecked: the top's classes time the tiles by the views of 941 ps, so they do not include the tiles' inner
paths. Flat timing of the released hierarchy at 888 ps was not run.
