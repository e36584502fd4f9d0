so-12: the whole sign-off of eco_a on eco-5's final database, not finished
==========================================================================

``tests/signoff_all.sh eco_a`` of commit 7d3a6a0 on eco-5's final database, on 12 cores. The machine was shut
down while it ran, before its verdict was read; its log and reports are lost. The eco_a rows that it wrote into
``runs/signoff.csv`` (setup +21.5 ps, hold +1.7 ps, 97.09 mW, 646,489 um of wire) were not committed, since the
verdict they belong to is unknown. The sign-off of eco_a was run again on the rebuilt database (run so-14).
