# Full-length rate runs, commit 73d0244

`make sim-long` was run from a clean worktree of commit 73d0244 with all
five runs of the long list side by side (`TB_PARALLEL=5`). It took 102 min
25 s. All six links took 1 kB fragments at 100 kHz, port 0 carried level-2
requests at 10 kHz per link and port 1 event building at 3 kHz and the
clears, in groups of 100. Each rate run measured a window of three mean
decision times after a warm-up of 1.5 decision times plus 1 ms.

| Run | Decision | Result | Sustained | XOFF | Requests |
|---|---|---|---|---|---|
| rate_9p7ms | 9.7 ms | **fails**: XOFF on every link, below 100 kHz | 94.68 kHz, 162 triggers refused in the window | 2.04 to 2.06 ms per link, XOFF_CYCLES up by about 185,000 | 2,470 level-2, 124 event, all answered as the reference expects |
| rate_10ms | 10 ms | **fails**: below 97.5 kHz | 93.70 kHz, 189 refused in the window | 2.45 to 2.47 ms per link | 2,461 level-2, 123 event, all answered |
| rate_1ms | 1 ms | passes | 100.00 kHz, 0 refused | none | 300 level-2, 16 event |
| store_full | | passes | | | slowest clear of 200 IDs within the 65 us + 6.4 us per ID bound |
| phy_management | | passes | | | |

In both long runs every fragment sent was stored and cleared, the page
counts returned to their start, and no request found a missing, busy or
not-ready reply, so no fragment was dropped. The loads at the pins were the
following.

| Run | Each SRAM | Port 0 sent, received | Port 1 sent, received |
|---|---|---|---|
| rate_9p7ms | 48.48 M words/s written, 6.6 to 7.1 M read, 44.1 to 44.5 % | 70.20 MB/s (56.2 %), 5.04 MB/s | 21.05 MB/s (16.8 %), 0.71 MB/s |
| rate_10ms | 47.97 M written, 6.8 to 7.0 M read, 43.8 to 43.9 % | 70.20 MB/s (56.2 %), 5.04 MB/s | 20.99 MB/s (16.8 %), 0.70 MB/s |

Both long runs fail for the reason given in the verification section before
they were made: a link must also hold the whole group of 100 decided
fragments that waits for its clear, which section 5.2 of the specification
leaves out. Counted with it, 1024 pages hold (1024 - 100) / 100 kHz = 9.24 ms
of mean decision time at 100 kHz, less the spread of the decision times, and
at a 10 ms decision the pool sustains about 93 kHz; the runs gave 94.68 and
93.70 kHz. The requirement of 100 kHz at a 10 ms decision time is not met, and
the specification's 97.5 kHz is not reached either.
