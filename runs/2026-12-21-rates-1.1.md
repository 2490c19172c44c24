# Full-length rate runs, release 1.1 (commit f3ce9df)

`make release` ran `sim-long` from a clean clone of commit f3ce9df, the
seven runs side by side, in 1 h 42 min. All six links took 1 kB fragments at
100 kHz, port 0 carried level-2 requests at 10 kHz per link and port 1 event
building at 3 kHz and the clears, in groups of 100. The summary line of the
run was "5 passed, 0 failed" with the two runs below the page pool's limit
failing as listed.

| Run | Decision | Result | Sustained | XOFF at the source, per link | Refused triggers in the window |
|---|---|---|---|---|---|
| rate_8p7ms | 8.7 ms | passes | 100.00 kHz | none, XOFF_CYCLES 0 | 0 |
| rate_9p1ms | 9.1 ms | passes (XOFF seen, as required) | 99.33 kHz | 236.8 to 241.3 us, XOFF_CYCLES 21,316 to 21,718 | 19 |
| rate_9p7ms | 9.7 ms | **fails as listed** | 94.81 kHz | 2.11 to 2.14 ms, XOFF_CYCLES 190,171 to 192,633 | 158 |
| rate_10ms | 10 ms | **fails as listed** | 93.33 kHz | XOFF_CYCLES 247,644 to 251,239 | 200 |
| rate_1ms | 1 ms | passes | 100.00 kHz | none | 0 |
| store_full | | passes | | | |
| phy | | passes | | | |

The limit of specification 5.2 holds on this RTL: 8.7 ms keeps every link at
100 kHz without XOFF, and at 9.1 ms XOFF appears. Every fragment sent was
stored and cleared and every request answered in every run (2,461 to 2,470
level-2 and 123 to 124 event requests in the long runs), so no fragment was
dropped. Each SRAM carried 47.79 to 51.20 M words/s of writes and 6.55 to
7.17 M of reads, 43.9 % to 46.5 % of its cycles, and port 0 sent 70.20 MB/s
(56.2 %).

Against release 1.0 (94.09 and 92.87 kHz) the runs at 9.7 and 10 ms sustain
0.72 and 0.46 kHz more. The RTL of the input path did not change, so this
is the same spread of the shared random stream that the limit record puts at
about 0.5 kHz, in the other direction.
