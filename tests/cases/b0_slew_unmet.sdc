source flow/sdc/douro_iommu_b0.sdc

# A transition limit that no repair can meet: the port's slew is set by its driving cell, which the
# ECO cannot change. The B0 ECO's last slew session must stop on it and write no result.
set_max_transition 5 [get_ports rp_req_valid]
