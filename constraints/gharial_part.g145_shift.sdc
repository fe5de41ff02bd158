source constraints/gharial_part.shift.sdc
source constraints/stepping_b.sdc
