# ======================================================================
# views.sdc                Lane partition clocks for its timing views
# ======================================================================

# One view serves every mode at the top, so both PHY clocks reach the
# lane registers, and scan_mode and scan_en stay free. Drivers, loads,
# derates and port delays are left to the top's own constraints.
source constraints/frltx_lane/clocks.sdc
