# Lane views

This folder takes the lane's abstract from a release of the final build:
`scanner_lane.lef`, `scanner_lane_SS.lib`, `scanner_lane_TT.lib` and
`scanner_lane_FF.lib`, with a `MANIFEST.txt` that gives each file's size,
SHA-256, run and commit. `make release-views` copies them here from
`build/release/` for commit, so that a later build of the lane can be
compared with them. No release has been made yet.
