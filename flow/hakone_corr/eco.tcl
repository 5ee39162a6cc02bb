# hakone_corr ECO edits

# Sourced on the routed database by the ECO stage. It holds no edits until
# the design is frozen.
