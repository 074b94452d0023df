release-1b: make signoff as one uninterrupted call from a clean clone
=====================================================================

``make signoff`` in a clean clone of commit b32102f (build/ empty, the lock of release 1.0), as one
uninterrupted call on fifteen cores: 217 minutes, exit 0. It closes the open item of run release-1, whose clone
took two calls. Its last lines::

    SIGNOFF PASS knitting_smmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knitting_smmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure repeated run release-1: detailed-route markers 22,091 to 0 in seven passes, the repair stage's
reroute 22,145 to 0 in eight, setup +39.4 ps (A0) and +12.2 ps (B0) at the slow corner, hold +6.1 ps at the fast
corner, power 79.03 and 81.27 mW, every own script passing beside its bad input, and ``--record`` left
runs/signoff.csv unchanged. This record holds the run's summary lines only; its build folder and logs are not
kept here.
