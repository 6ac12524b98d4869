# Constant outputs and unread inputs of the design, each by the specification's design, for the
# structure check of both revisions: B0 keeps A0's logic and ports. Included by douro_iommu.toml
# and douro_iommu_b0.toml.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "reads fetch whole 64-byte lines, so read address bits 5:0 are tied low (Douro-IOMMU interface, Ports and Fabric port)"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "writes are single 32-byte beats whose bytes axi_wstrb selects, so write address bits 4:0 are tied low (Douro-IOMMU interface, Ports and Fabric port)"

[[allow]]
what = "constant_output"
names = ["rp_rsp_data[42]"]
reason = "the response status takes only the values 0 to 3, so the top bit of its 3-bit field is always zero (Douro-IOMMU interface, Responses)"

[[allow]]
what = "constant_output"
names = ["rp_rsp_data[90]", "rp_rsp_data[93]", "rp_rsp_data[94]"]
reason = "these are bits 3, 6 and 7 of the fault reason, which none of the listed reason codes (0x01 to 0x33) sets (Douro-IOMMU interface, Responses)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "EXOKAY is taken as OKAY, so only bit 1 (SLVERR or DECERR) decides the outcome of a read or write (Douro-IOMMU interface, Ports and Errors)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (Douro-IOMMU interface, Ports)"

[[allow]]
what = "unread_input"
names = ["axi_rdata[6]", "axi_rdata[134]", "axi_rdata[262]", "axi_rdata[390]"]
reason = "bit 6 of each 16-byte quarter of a read line is no field of a context, PASID or page-table entry, nor of an invalidation descriptor (Douro-IOMMU interface, Translation and Invalidation descriptors)"

[[allow]]
what = "unread_input"
names = [
  "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]",
  "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[244]",
  "axi_rdata[245]", "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]",
  "axi_rdata[251]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[372]", "axi_rdata[373]",
  "axi_rdata[374]", "axi_rdata[375]", "axi_rdata[376]", "axi_rdata[377]", "axi_rdata[378]", "axi_rdata[379]",
  "axi_rdata[380]", "axi_rdata[381]", "axi_rdata[382]", "axi_rdata[500]", "axi_rdata[501]", "axi_rdata[502]",
  "axi_rdata[503]", "axi_rdata[504]", "axi_rdata[505]", "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]",
  "axi_rdata[509]", "axi_rdata[510]"
]
reason = "bits 126:116 of each 16-byte quarter of a read line carry no field. They fall in the ignored bits 127:96 of a context entry, in bits 62:52 of a page-table entry in the upper half, and above the last descriptor field at bit 115 (Douro-IOMMU interface, Translation and Invalidation descriptors)"
