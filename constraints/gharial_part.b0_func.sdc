source constraints/gharial_part.func.sdc
source constraints/stepping_b.sdc
