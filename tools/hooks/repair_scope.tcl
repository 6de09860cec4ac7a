# The router's repairs otherwise sharpen every net into or over a hardened
# block, and resets, against crosstalk that no limit of the libraries or the
# constraints asks for (RSZ-9972). The part is kept in the database.
set_signoff_parts -noise_cures 0
