.. ===========================================================================
.. table.rst    Runs of the bis flow
.. ===========================================================================

============
Runs of bis
============

Each run below went through the stage named, at the SS corner with ideal
clocks. Slack is that of the functional mode. Area is the standard-cell
area at synthesis, or the placed cell area at the end of global placement,
and overflow is that of global placement.
Routing has not been reached, so no DRC count exists yet.

=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========
Run    Change                                  Stage       WNS (ps)   TNS (ps)    Hold      Overflow   DRC    Area (um2)
=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========
01     trial synthesis, 24 entries             synthesis   +2         0           n/a       n/a        n/a    4,608
01     trial synthesis, 32 entries             synthesis   +5         0           n/a       n/a        n/a    5,148
01     trial synthesis, 40 entries             synthesis   +1         0           n/a       n/a        n/a    5,677
01     40 entries, FAx1 allowed                placement   -79.5      -124.6      +9.8      0.096      n/a    6,299
01     40 entries, FAx1 barred                 placement   +26.4      0           +12.7     0.096      n/a    6,386
02     32 entries, scan_en at main period      placement   -22.1      -22.1       +12.6     0.095      n/a    6,135
02     32 entries, scan_en bounded             placement   +32.4      0           +13.3     0.096      n/a    6,108
02     40 entries                              placement   +18.9      0           +12.6     0.096      n/a    6,738
02     RTL default of 40, clean CI run         placement   -6.1       -6.1        +11.9     0.095      n/a    6,822
=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========

Synthesis slack is the synthesis tool's estimate of the layout. The placement
figures of run 01 came from an earlier RTL revision than those of run 02.
