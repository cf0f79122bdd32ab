# Lane views

This folder takes the lane's abstract from a release of the final build:
`scanner_lane.lef`, `scanner_lane_SS.lib`, `scanner_lane_TT.lib` and
`scanner_lane_FF.lib`, with a `MANIFEST.txt` that gives each file's size,
SHA-256, run and commit. `make release-views` copies them here from
`build/release/` for commit, so that a later build of the lane can be
compared with them (the `[[rebuilt]]` entries of the lane's sign-off
configuration). The files here are run R53's lane views, from a release of
the lane alone (`scripts/release.py collect --level scanner_lane`, which
`make release RELEASE_LEVELS=scanner_lane` runs; `MANIFEST.txt`).
