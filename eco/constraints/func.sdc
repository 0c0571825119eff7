# Revision B, func mode: revision A's constraints with the tightened hold and transition limits

source constraints/func.sdc
source eco/constraints/revision_b.sdc
