==============================
Rochlitz-NCM run records
==============================

Each run that decided something has a record beside this file. The table below lists every run with the stage it reached and its main figures. Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty. Before the clock tree, clocks are ideal. Area is the standard-cell area without macros.

=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================
Run    Stage reached                Commit    WNS ps    TNS ps    Hold ps    Overflow  DRC    Area um2    Record
=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================
01     Trial synthesis              (a)       -342      -66,103   --         --        --     13,559      ``01_trial_synthesis.rst``
02     Global placement             (a)       +17.0     0         --         --        --     --          ``02_trial_placement.rst``
03     Synthesis at RTL freeze      06ca9df   -290      -39,408   --         --        --     13,057      ``03_freeze_placement.rst``
04     Global placement             (b)       +24.3     0         --         --        --     14,722      ``03_freeze_placement.rst``
=====  ===========================  ========  ========  ========  =========  ========  =====  ==========  ===================================

(a) The RTL as first integrated, before commit e4d12da landed it.
(b) RTL of 06ca9df with the flow of dc5cd73 and the outline pinned at freeze.

Synthesis slack is by ideal clocks and fan-out wires before any repair, so only placement figures judge the design's timing.
