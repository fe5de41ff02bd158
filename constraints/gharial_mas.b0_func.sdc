source constraints/gharial_mas.func.sdc
source constraints/stepping_b.sdc
