First synthesis and the tap count
=================================

The first synthesis of each level was run at the slow corner for 888.889 ps,
with LVT, RVT and SLVT cells allowed and every register kept. The top was
synthesized with ``peq_lane`` as a black box.

============ ===== ======= ======= ========== ====== ======= ========
Level        T     Cells   Flops   Area um2   LVT    RVT     SLVT
============ ===== ======= ======= ========== ====== ======= ========
peq_lane     5     8,621   1,815   1,301.4    22.8 % 74.6 %  2.6 %
peq_lane     7     10,881  2,153   1,634.5    22.5 % 75.1 %  2.4 %
peq_slice    7     16,987  3,729   2,593.4    31.7 % 59.8 %  8.5 %
============ ===== ======= ======= ========== ====== ======= ========

The plan expected 23,000 cells for each partition and 16,000 for the top,
108,000 in all. At T = 5 a partition came out at 37 % of its estimate. The tap
count moves the partition's size most, so it was set to 7, the top of the
accepted range. The partition is then 10,881 cells, still 47 % of the plan,
and the design is 4 x 10,881 + 16,987 = 60,511 cells, 56 % of the plan. The
top's own logic is 6 % over its estimate.

The shortfall is in the partition's arithmetic. Its 56 multipliers at T = 7
are radix-4 Booth rows kept in carry-save form across S3 and S4, which take
fewer cells than the plan assumed. Nothing was added to reach the estimate,
and no function was cut.

The partition's outline follows from its placed area at 58 % utilization, so
it shrank from the planned 97 x 48 um to 78.7 x 39.7 um, and the die from about
191 x 205 um to 173.6 x 207.4 um (see the placement record).

The T = 5 figures were taken on the working tree before the partition was
first committed; the T = 7 figures come from commit a4583e7.
