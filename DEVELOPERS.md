# Working on Peregrine-FPI

## Build folder

Every result lands in `build/`, which is not committed. Make it a link to a folder of
its own under `/var/cache` before the first `make`, so that a new checkout, CI and a
release run each start from an empty folder:

    mkdir -p /var/cache/peregrine-fpi/NAME-build
    ln -s /var/cache/peregrine-fpi/NAME-build build

A build folder can outlive its checkout. `scripts/source_dates.py`, which `make signoff`
runs first, gives each tracked file whose content equals the content recorded at an
earlier run the date recorded with it, so that make redoes a stage only when the content
of one of its inputs changed. Run it yourself before a single stage in a new checkout.

## Threads

The flow steps pin their thread counts (`FLOW_CORES`, `ECO_CORES`, `ECO1_CORES`,
`G1228_ECO_CORES`), so a stage repeats its layout exactly. Keep them as they are when you compare a layout with a
recorded one. `SIGNOFF_JOBS` sets the sign-off command's jobs and does not change a
layout.

## Release run

A release is one `make signoff` from a clean checkout of the release commit with an empty
build folder, followed by the release bars on the lane and on the top once `make
signoff` has built and judged them. From release 1.4 on, `make signoff` builds the lane
and release 1.4's top (`signoff/peregrine_fpi_eco2.toml`); at commit 7814329 it builds
release 1.3, whose top is ECO 1's stage on release 1.1's routed top
(`signoff/peregrine_fpi_eco1.toml`):

    git clone REPOSITORY relNN && cd relNN
    mkdir -p /var/cache/peregrine-fpi/relNN-build && ln -s /var/cache/peregrine-fpi/relNN-build build
    SIGNOFF_JOBS=4 make signoff
    signoff run signoff/fpi_lane.toml --release -j 3 --out build/signoff-release/fpi_lane
    signoff run signoff/peregrine_fpi_eco2.toml --release -j 3 --out build/signoff-release/peregrine_fpi_eco2

`build/signoff-logs/` holds one `.result` file for each step of `make signoff`, so the
release runs can start as soon as `lane_signoff` and `top_eco` have theirs. The run of
release 1.3 (record release-1.3) took 7 hours 25 minutes on this machine with the lane's
sign-off and release bars beside the top's layout: lane 55 minutes, top 96, its timing
ECO stage 63, ECO 1 53, then the sign-off runs of both tops side by side, whose DRC decks
take most of their two hours, and the own checks after them.

## Speed grade 1228

The grade is built and judged the same way with `make signoff-1228`, whose steps leave
their logs and verdicts in `build/signoff-logs-1228/`. Its layouts are kept under
`build/flow/fpi_lane_1228` and `build/flow/peregrine_fpi_1228`, beside the release's, so
that both can share one build folder. From a clean checkout it took 3 hours 26 minutes
(record signoff-1228-4): the lane 30 minutes, the top 52 beside the lane's sign-off, its
timing ECO stage 42, the top's sign-off 63 and the own checks 17. The timing study's path classes come from `make
classes-lane-1228` and `make classes-top-1228` at a stage (`CLASS_STAGE=3_place`, or
`CLASS_STAGE=6_final` with `CLASS_SPEF` naming the parasitics to read). The classes
between two clocks are searched from the launch clock to the capture clock, and their
paths from and to ports are left out. A lane counts in such a class only through its pins
of those two clocks. Searches from lists of registers did not end on the top with its
tree, so use the clock form for any new class of this kind. On the routed top with
sign-off's SS parasitics the 23 classes take 21 s, and the routed lane's 7 take 24 s
(record classes-1228-1). Each row of the table gives the seconds that its class took, and
`scripts/top_read_paths.tcl` still gives the read side and lane pins of a routed top
alone. In shift mode the top has no divided clocks, so pick its other classes with
`CLASS_ONLY` there.
