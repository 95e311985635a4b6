# registers of release 1.0 whose next state the patch changes, as regular expressions of whole names;
# registers that the patch adds are found without a list
# CLIP_COUNT joins the read multiplexer on bits 15 to 0
u_config\.rsp_stage_data\[([0-9]|1[0-5])\]\$.*
# 0x0017 no longer sets BAD_ADDR
u_config\.flags\[5\]\$.*
