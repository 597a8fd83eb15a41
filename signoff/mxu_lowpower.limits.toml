# Lavender-MXU low-power revision: limits of the specification beyond the base's
# The base's limits (signoff/mxu.limits.toml) hold unchanged, the slot's outline included.

kind = "block"
kit = "asap7"

# workload power at SS and 0.937 ns beyond the macros' assumed 17.6 mW (12 x 1.2 + 4 x 0.8): at most 11.5 mW,
# 10% below the base's 12.8 mW
# The constant is subtracted rather than macro_power_mw, because the timer books the switching of the macros'
# read-data nets to the macros, and those wires belong to the layout.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - 17.6"
max = 11.5
