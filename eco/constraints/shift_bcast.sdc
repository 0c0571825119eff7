# Revision B, shift_bcast mode: revision A's constraints with the tightened hold and transition limits

source constraints/shift_bcast.sdc
source eco/constraints/revision_b.sdc
