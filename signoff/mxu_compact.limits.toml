# Lavender-MXU compact derivative: limits of the specification beyond the base's
# The base's limits (signoff/mxu.limits.toml) hold unchanged; only the outline is smaller.

kind = "block"
kit = "asap7"

# square outline at 65% starting utilization, 138.24 um a side by the base's rule
[[goal]]
figure = "die_area_um2"
max = 19300
