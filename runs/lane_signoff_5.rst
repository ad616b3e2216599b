Lane sign-off on the rebuilt GDS
================================

The top's whole sign-off failed ``levels`` because no lane run of its own
had judged the lane GDS in that build, which the lane's final stage had
written again from the same routed database (its DEF came out byte for byte
the same). The lane's whole sign-off ran on that build at commit
``cded0c3``, with ``--record``, and ended in::

   SIGNOFF PASS cde_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +18.2 ps at SS and hold +9.3 ps at FF, as in ``lane_signoff_4.rst``.
The DRC deck ran on 36 of the lane's 121 windows and found nothing beyond the
rules that stock blocks break. The top's run had found M4.W.3 markers at the
M4-M5 via enclosures inside ``u_lane0`` in windows of its own, so the lane
passing on its sample does not clear them (``top_signoff.rst``).

The run's output went to a folder of its own, not to ``build/signoff``,
where the top's ``levels`` check looks for it. ``make signoff`` runs the
lane there before the top.
