# Rows allowed up to the south and north edges of the slices
s/^set env(MACRO_ROWS_HALO_Y) .*/set env(MACRO_ROWS_HALO_Y) "0"/
