# Macro views and netlist allowances shared by both releases' configurations

# The four macro types, with our own behavioural models. Power runs at the typical corner on copies of the views
# without their placeholder power groups, and timing uses the kit's views.

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/macro_power/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/macro_power/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/macro_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib", typical = "build/macro_power/fakeram7_64x28.lib" }

# Bits 63 to 26 of a request are reserved and ignored by the interface.
[[allow]]
what = "unread_input"
names = ["tex_req_data[26]", "tex_req_data[27]", "tex_req_data[28]", "tex_req_data[29]", "tex_req_data[30]", "tex_req_data[31]", "tex_req_data[32]", "tex_req_data[33]", "tex_req_data[34]", "tex_req_data[35]", "tex_req_data[36]", "tex_req_data[37]", "tex_req_data[38]", "tex_req_data[39]", "tex_req_data[40]", "tex_req_data[41]", "tex_req_data[42]", "tex_req_data[43]", "tex_req_data[44]", "tex_req_data[45]", "tex_req_data[46]", "tex_req_data[47]", "tex_req_data[48]", "tex_req_data[49]", "tex_req_data[50]", "tex_req_data[51]", "tex_req_data[52]", "tex_req_data[53]", "tex_req_data[54]", "tex_req_data[55]", "tex_req_data[56]", "tex_req_data[57]", "tex_req_data[58]", "tex_req_data[59]", "tex_req_data[60]", "tex_req_data[61]", "tex_req_data[62]", "tex_req_data[63]"]
reason = "The request format leaves bits 63 to 26 of tex_req_data reserved, and the block ignores them."
