# Revision B, shift_serial mode: revision A's constraints with the tightened hold and transition limits

source constraints/shift_serial.sdc
source eco/constraints/revision_b.sdc
