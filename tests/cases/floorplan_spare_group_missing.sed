# Partition DEF without spare group hot_03: its cells and their pins on the nets taken out
/^    - spare_hot_03_[a-z0-9_]* sg13g2_/d
s/ ( spare_hot_03_[a-z0-9_]* [A-Z0-9_]* )//g
