Run 28: where release 2.0's power goes
======================================

Before the release 2.1 RTL was written, ``scripts/power_groups.py`` split the
power report of release 2.0's release run (run 27, commit 71d230d, workload
run at SS and 833 ps) into groups, and read the share of cycles in which each
macro is enabled from the same run's activity. The script checks that its
groups add up to the sign-off total within 0.1 mW, and that its standard-cell
groups, with their leakage, equal the sign-off figures for clock, sequential
and combinational power::

   power groups: the groups add up to 147.940 mW, within 0.1 mW of power_mw;
   gating the 21 macro clock pins by enable saves 56.775 mW

=====================  ==========  =========
Group                  Power (mW)  Share (%)
=====================  ==========  =========
macro clock pins       67.81       45.8
specified macro power  71.40       48.3
macro leakage          2.58        1.7
macro switching        0.03        0.0
clock network cells    2.29        1.5
sequential cells       2.33        1.6
combinational cells    1.32        0.9
standard-cell leakage  0.18        0.1
total                  147.94      100.0
=====================  ==========  =========

The macros' Liberty views charge 1.345 pJ on each edge of a clock pin,
3.23 mW a pin at 1.2 GHz, whether or not the macro is enabled. Each bank
shows 3.230 mW of internal power, of which about 4 uW is its signal pins,
and the bitmap 6.451 mW for its two clock pins. The specification's macro
powers are added whatever a macro does, so only the 67.8 mW of clock pins can
be gated. The standard cells draw about 6 mW in all, so this release gains
in the macro clocks alone and leaves the standard cells as they are.

===================================  ==========  ===========  ============
Clock pins                           Enable pin  Enabled (%)  Gated (mW)
===================================  ==========  ===========  ============
16 banks, ``gen_slice[N]``           ``ce_in``   9.3 each     4.81
bitmap read (``rclk``)               ``ren_in``  9.7          0.31
bitmap write (``wclk``)              ``wen_in``  76.9         2.48
page map                             ``ce_in``   77.4         2.50
staging, even and odd                ``ce_in``   14.6 each    0.94
total, 21 pins                                                11.04
===================================  ==========  ===========  ============

The last column is what the pins would draw with each gate opened exactly
by its macro's enable. The staging, map and bitmap read gates take wider
registered enables, so the plan's estimate for release 2.1 is about 13 mW
for the pins and about 93 mW for the grade, against the goal of 105 mW
(see the plan, section "Release 2.1: gated macro clocks on the 1.2 GHz
grade").

Not checked here: the activity comes from a run without cell delays, so
glitch power is left out, and the macro figures rest on their views and the
specification's macro powers alone.
