# Runs

Each row is a run that decided something. Records of the longer ones are in
`records/`. Figures at SS are from `estimate_parasitics -placement` with
scan flops, 5% derates and the specification's clock uncertainty.

| Run | Commit | Command | Result | Decided |
|---|---|---|---|---|
| bench at `DIVIDERS` = 2 | before 4fa9086 | `signoff run signoff/top.toml --only lock,design,bench` | `+test=background` fails, 1,075 of 1,333 debits per kcycle | two dividers are short of the slow-queue refresh load (R19) |
| bench at `DIVIDERS` = 3 | 4fa9086 | same | 10 of 10 runs pass, figures below | `DIVIDERS` = 3 ([trial netlist](records/trial-netlist.md)) |
| slice synthesis | 1b5c4fc | `make slice-synth` | 43,195 cells, 7,205 um2 with macros, SLVT 10.9% | slice is 1.66 times the planned 26,000 cells |
| top synthesis | 1b5c4fc | `make top-synth` | 35,807 cells, 4,612 um2 | top is 2.2 times the planned 16,000 cells |
| slice placement | 1b5c4fc | `make slice-check` | WNS -331.6 ps, TNS -128.6 ns, 53.8% utilization | long paths in the input and calendar logic must be cut |
| early runs | 1b5c4fc | `signoff run ... --early` | both levels SIGNOFF PARTIAL | constraints of both levels hold to the limits before routing |
| slice placement, runs 1 to 4 | 700f6b2 to 5a3e988 | `make slice-check` | WNS -13.0, -6.3, -6.7, -9.7 ps; TNS -31.6 ps at run 4 | list head staged with its recheck bit, debit pipe token loop cut, `repair_timing` at placement ([record](records/slice-placement-timing.md)) |
| bench after merging the slice timing RTL and the new directed cases | 1f2efa6 | `signoff run signoff/top.toml --only lock,design,bench` | `+test=directed` fails: four queues at the end of a walker backlog pop one tick after their window | the staged list head costs pop slots in a backlog; cause under study |
