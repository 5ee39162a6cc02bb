# corr_tile ECO edits
