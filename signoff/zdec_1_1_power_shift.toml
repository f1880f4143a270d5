# Shift workload: random patterns on every chain with the staggered scan clocks, every macro idle

# Release 1.1's bench reads its programs from the patched copy of the sources.

[power]
workload = "+test=shift +cases=build/eco/stray-return/tests/cases"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_64x256 = 0.05
macro_mw.fakeregfile_64x64 = 0.05
macro_mw.fakeram_256x64 = 0.05
macro_mw.fakeram7_64x28 = 0.05
