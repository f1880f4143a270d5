# Functional workload: raw-tile misses mixed with hits, with the SRAM power estimates of the specification.
# The run has one raw miss in 16 requests, which drew more power than one in 4 or one in 8 (+raw_share=N).

# Release 1.1's bench reads its programs from the patched copy of the sources.

[power]
workload = "+test=workload +cases=build/eco/stray-return/tests/cases"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x28 = 0.4
