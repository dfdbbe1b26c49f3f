[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; test_mode holds the reset synchronizers inactive and is 0 in operation"

# structure
[[allow]]
what = "unread_input"
names = [
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 22 bits, so the top write-data bits are ignored, as the register map says"

[[allow]]
what = "unread_input"
names = [
         "trk_l0_word[79]", "trk_l0_word[80]", "trk_l0_word[81]", "trk_l0_word[82]",
         "trk_l0_word[83]", "trk_l0_word[84]", "trk_l0_word[85]", "trk_l0_word[89]",
         "trk_l0_word[90]", "trk_l0_word[91]", "trk_l0_word[92]", "trk_l0_word[93]",
         "trk_l0_word[94]", "trk_l1_word[79]", "trk_l1_word[80]", "trk_l1_word[81]",
         "trk_l1_word[82]", "trk_l1_word[83]", "trk_l1_word[84]", "trk_l1_word[85]",
         "trk_l1_word[89]", "trk_l1_word[90]", "trk_l1_word[91]", "trk_l1_word[92]",
         "trk_l1_word[93]", "trk_l1_word[94]", "trk_l2_word[79]", "trk_l2_word[80]",
         "trk_l2_word[81]", "trk_l2_word[82]", "trk_l2_word[83]", "trk_l2_word[84]",
         "trk_l2_word[85]", "trk_l2_word[89]", "trk_l2_word[90]", "trk_l2_word[91]",
         "trk_l2_word[92]", "trk_l2_word[93]", "trk_l2_word[94]", "trk_l3_word[79]",
         "trk_l3_word[80]", "trk_l3_word[81]", "trk_l3_word[82]", "trk_l3_word[83]",
         "trk_l3_word[84]", "trk_l3_word[85]", "trk_l3_word[89]", "trk_l3_word[90]",
         "trk_l3_word[91]", "trk_l3_word[92]", "trk_l3_word[93]", "trk_l3_word[94]"]
reason = "hit pattern (bits 85:79) and extra MVA (bits 94:89) of the track word are not used by the specification"

[[allow]]
what = "constant_output"
names = ["dec_word[58]", "dec_word[59]", "dec_word[60]", "dec_word[61]", "dec_word[62]", "dec_word[63]"]
reason = "bits 63:58 of the decision word are zero by specification"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
to = ["u_rst_sample_pclk.meta"]
modes = ["func"]
reason = "both reset pins are sampled in pclk, asserted and released on its edges, so that the committed copy clears only when both are low at one pclk edge and never on a reset view that asserts inside an edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.stage", "u_rst_clk_to_pclk.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through two-stage synchronizers in clk and, for the handshake, in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.stage", "u_rst_pclk_to_clk.stage"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through two-stage synchronizers in pclk and, for the handshake, in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_cfg.cfg_busy", "u_cfg.cfg_loaded", "u_cfg.commit_ack"]
reason = "four-phase request and acknowledge of the configuration handshake, and the clk side's state, each a level held until seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed"]
to = ["u_cfg.cfg0", "u_cfg.cfg1"]
reason = "the committed copy is held from the commit until the acknowledge; the clk side captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.stat_snapshot"]
to = ["u_apb.stat_errors", "u_apb.stat_xings"]
reason = "the status snapshot is held while the acknowledge is high; the pclk side captures it only after the synchronized acknowledge"
