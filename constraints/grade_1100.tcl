# 1.1 GHz grade
set core_period 909
