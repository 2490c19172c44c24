# Full-length rate runs, release commit 5ac02a7

`make sim-long TB_PARALLEL=5` was run from the clean clone of the release
(runs/2026-12-21-release.md) and took 88 min 29 s, beside the other release
targets. All six links took 1 kB fragments at 100 kHz, port 0 carried
level-2 requests at 10 kHz per link and port 1 event building at 3 kHz and
the clears, in groups of 100. Each rate run measured a window of three mean
decision times after a warm-up of 1.5 decision times plus 1 ms.

| Run | Decision | Result | Sustained | XOFF | Requests |
|---|---|---|---|---|---|
| rate_9p7ms | 9.7 ms | **fails**: XOFF on every link, below 100 kHz | 94.09 kHz, 180 triggers refused in the window | 2.22 to 2.24 ms per link, XOFF_CYCLES up by about 200,000 | 2,470 level-2, 124 event, all answered as the reference expects |
| rate_10ms | 10 ms | **fails**: below 97.5 kHz | 92.87 kHz, 214 refused in the window | 2.74 to 2.77 ms per link | 2,461 level-2, 123 event, all answered |
| rate_1ms | 1 ms | passes | 100.00 kHz | none | |
| store_full | | passes | | | slowest clear within the 65 us + 6.4 us per ID bound |
| phy_management | | passes | | | |

The two long runs failed only their rate checks (six and twelve errors, one
per link and check). Every fragment sent was stored and cleared, the page
counts returned to their start, and no request found a missing, busy or
not-ready reply, so no fragment was dropped. The loads at the pins were the
following.

| Run | Each SRAM | Port 0 sent, received | Port 1 sent, received |
|---|---|---|---|
| rate_9p7ms | 48.17 M words/s written, 6.73 to 7.14 M read, 43.9 to 44.3 % | 70.20 MB/s (56.2 %), 5.04 MB/s | 21.05 MB/s (16.8 %), 0.71 MB/s |
| rate_10ms | 47.55 M written, 6.75 to 6.98 M read, 43.4 to 43.6 % | 70.20 MB/s (56.2 %), 5.04 MB/s | 20.99 MB/s (16.8 %), 0.70 MB/s |

Against the runs on 73d0244 (runs/2026-12-20-rates.md, 94.68 and 93.70 kHz)
the sustained rates are 0.6 and 0.8 kHz lower. The cause was not traced.
Between the two commits the FIFO level reaches the core four cycles later
and the MAC journal changed. Both runs fail for the
reason given in the verification section: a link must hold the whole group
of 100 decided fragments that waits for its clear beside the fragments
within their decision time, so 1024 pages hold about (1024 - 100) / 100 kHz
= 9.2 ms of mean decision time at 100 kHz, less the spread of the decision
times, and sustain about 93 kHz at 10 ms. The requirement of 100 kHz at a
10 ms decision time is not met, and the 97.5 kHz once given by the
specification is not reached either.
