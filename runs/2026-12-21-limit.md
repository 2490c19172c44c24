# Rate runs at the page pool's limit, and the drop between 73d0244 and 5ac02a7

Specification 5.2 now derives the limit once: 1024 pages hold the fragments
within their decision time (870 at 8.7 ms and 100 kHz), four standard
deviations of their number (48, from sqrt(rD/6) for decision times spread
evenly from 0.5 D to 1.5 D), the group of 100 decided fragments that waits
for its clear, and about 6 pages of card latency (60 us). Two runs were added
to the long list to show it: `rate_8p7ms` must hold 100 kHz on all six links
without XOFF, and `rate_9p1ms` must show XOFF (`+expect_xoff`).

Both were run side by side on the RTL of release 1.0 (5ac02a7) with seed 1,
on a loaded machine (load 15 to 37).

| Run | Decision | Result | Sustained | XOFF | Wall time |
|---|---|---|---|---|---|
| rate_8p7ms | 8.7 ms | passes | 100.00 kHz, 4100 triggers, 0 refused | none on any link | 6939 s |
| rate_9p1ms | 9.1 ms | passes (XOFF seen) | 99.75 kHz, 11 refused (7 in the window) | 112.6 to 123.6 us per link, XOFF_CYCLES 10,134 to 11,128 | 7220 s |

XOFF therefore starts between 8.7 and 9.1 ms, as derived. Each figure is one
seed. The check `+expect_xoff` was seen to fail on `rate_1ms` ("no link met
XOFF").

## The drop of 0.6 to 0.8 kHz

The release 1.0 rate record left untraced a drop from 94.68 to 94.09 kHz at
9.7 ms between 73d0244 and 5ac02a7. Paired runs of both commits with the same
seed gave the following.

| Run | 73d0244 | 5ac02a7 |
|---|---|---|
| rate_1ms | SRAM reads 7.24, 6.98, 6.45 M/s | the same |
| 12 ms at D = 20 ms | 70.50 kHz, 175 refused | the same; XOFF differs by 0 to 33 ns |
| 20 ms at D = 9.7 ms | 94.40 kHz, 56 refused | 94.40 kHz, 56 refused; XOFF 50 to 120 ns longer of about 575 us |

The longer XOFF fits the receive FIFO level reaching the core four cycles
later on 5ac02a7, and the clear and deferred-free paths are unchanged, so no
loss of capacity was found. The SRAM read split of the two commits already
differs within the first milliseconds, because every testbench process draws
from one random stream and a refused trigger or a redrawn request shifts the
later draws. A model of the run outside the repository puts the spread from
run to run at about 0.46 kHz at 9.7 ms and 0.60 kHz at 10 ms. The drop is
therefore most likely this divergence of the random streams. It was not
proven: the runs with a second seed on both commits were stopped to free the
machine for the limit runs.
