#!/usr/bin/env python3
# ============================================================================
# change_list.py  The change of release 1.1 as cells and connections
# ============================================================================
#
# Release 1.1 adds FAILURES at index 10 of the register file and changes ID
# (interface specification, sections 4.2 and 4.3). The change is written
# here by hand as a list of kit cells, and sign-off's equiv and rtl checks
# prove the routed result against the resynthesized 1.1 RTL. Flat
# resynthesis renames gates and nets, so only the registers' names tie the
# two netlists together: the new registers take the names that synthesis
# gives them, and every input of the change is the output of a register of
# 1.0 named as synthesis named it, a port, or the core reset
# synchronizer's kept net test_reset_n.
#
# FAILURES (sixteen registers on the register file's gated clock):
#   en          = result_valid & !tail_valid & !result_data[5]
#                 (a beat is queued, as WINDOWS counts it, and did not
#                 converge; the queue is full when tail_valid is set)
#   p[i]        = failures[0] & ... & failures[i - 1], p[0] = 1, as a
#                 lookahead of at most three gates
#   failures[i] <= core_reset_n & (failures[i] ^ (en & p[i]))
#
# Read mux and response, where 1.0 and 1.1 differ (1.0's logic on the
# registers' data pins stays):
#   la    = access_address[15:6] == 0 and access_address[1:0] == 0
#   fin   = (request ^ acknowledge) & channel_live & core_reset_n & !mem_pending
#           | mem_done, the RTL's finish wherever the address lies in the
#           register space, since forward is 0 there
#   M10   = core_reset_n & fin & !mem_pending & la & index == 10 & read
#   M0    = core_reset_n & fin & !mem_pending & la & index == 0 & read
#   H     = core_reset_n & la & index == 10 & (access_strobe | read)
#   reply_data[i] |= M10 & failures[i], i = 0 to 15 (1.0 reads 0 there)
#   reply_data[0] &= !M0, reply_data[1] |= M0 (ID 0x4250_4401 to 0x4250_4402)
#   reply_error   &= !(fin & H) (index 10 is legal)
#
# core_reset_n is the synchronizer's output, test_reset_n | (!test_mode &
# second_stage), formed again from the synchronizer's kept net test_reset_n,
# so that rst_n still reaches only the first stage and that AND gate.
# Registers are read at QN, which holds the complement of the register.
#
# Output lines, read by flow/eco_1_1/edit.tcl:
#   register NAME MASTER PIN=REF ...   a new register (its scan twin is placed)
#   cell NAME MASTER PIN=REF ...       a new gate
#   rewire INSTANCE PIN=REF            a pin of 1.0 moved to another net
# REF is new:NET (a new net), out:INSTANCE:PIN (a net of the start
# database), new_out:INSTANCE:PIN (an output of a new register),
# old:INSTANCE:PIN (the net on that pin in the start database), port:NAME
# (an input port, behind its buffer), net:NAME (a named net of the start
# database) or clock (chosen by the edit stage).
# ============================================================================

import sys

KIT = "ASAP7_75t_R"
lines = []


def cell(name, master, **pins):
    connections = " ".join(f"{pin}={ref}" for pin, ref in pins.items())
    lines.append(f"cell eco11_{name} {master}_{KIT} {connections}")


def new(name):
    return f"new:eco11_net_{name}"


def qn(register):
    return f"out:{register}:QN"


def address(bit):
    return qn(f"u_axi_slave.access_address[{bit}]$_DFFE_PP_")


def failures(bit):
    return f"u_axi_slave.failures[{bit}]$_DFFE_PP_"


MEM_PENDING = qn("u_axi_slave.mem_pending$_DFF_P_")
READ = qn("u_axi_slave.access_write$_DFF_P_")

# ----------------------------------------------------------------------------
# Core reset with the test bypass, shared by both parts
# ----------------------------------------------------------------------------

cell("crst_a", "NOR2x1", A="port:test_mode", B=qn("u_core_reset.second_stage$_DFF_P_"), Y=new("crst_a"))
cell("crst", "OR2x2", A="net:u_core_reset.test_reset_n", B=new("crst_a"), Y=new("crst"))

# ----------------------------------------------------------------------------
# FAILURES
# ----------------------------------------------------------------------------

for bit in range(16):
    lines.append(f"register {failures(bit)} DFFHQNx1_{KIT} CLK=clock D={new(f'fail_d{bit}')} "
                 f"QN=new_out:{failures(bit)}:QN")

cell("fail_rv", "INVx1", A=qn("u_controller.result_valid$_DFF_P_"), Y=new("fail_rv"))
cell("fail_en_n", "NAND3x1", A=new("fail_rv"), B=qn("u_stream.tail_valid$_DFF_P_"),
     C=qn("u_controller.result_data[5]$_DFFE_PP_"), Y=new("fail_en_n"))
cell("fail_en", "INVx2", A=new("fail_en_n"), Y=new("fail_en"))
cell("fail_rst", "BUFx4", A=new("crst"), Y=new("fail_rst"))

f = {}
for bit in range(16):
    cell(f"fail_f{bit}", "INVx1", A=f"new_out:{failures(bit)}:QN", Y=new(f"fail_f{bit}"))
    f[bit] = new(f"fail_f{bit}")

# p[i], the AND of the bits below i
p = {1: f[0]}
cell("fail_p2", "AND2x2", A=f[0], B=f[1], Y=new("fail_p2"))
cell("fail_p3", "AND3x1", A=f[0], B=f[1], C=f[2], Y=new("fail_p3"))
cell("fail_g0", "AND4x1", A=f[0], B=f[1], C=f[2], D=f[3], Y=new("fail_g0"))
cell("fail_p5", "AND2x2", A=new("fail_g0"), B=f[4], Y=new("fail_p5"))
cell("fail_p6", "AND3x1", A=new("fail_g0"), B=f[4], C=f[5], Y=new("fail_p6"))
cell("fail_p7", "AND4x1", A=new("fail_g0"), B=f[4], C=f[5], D=f[6], Y=new("fail_p7"))
cell("fail_g1", "AND4x1", A=f[4], B=f[5], C=f[6], D=f[7], Y=new("fail_g1"))
cell("fail_p8", "AND2x2", A=new("fail_g0"), B=new("fail_g1"), Y=new("fail_p8"))
cell("fail_p9", "AND3x1", A=new("fail_g0"), B=new("fail_g1"), C=f[8], Y=new("fail_p9"))
cell("fail_p10", "AND4x1", A=new("fail_g0"), B=new("fail_g1"), C=f[8], D=f[9], Y=new("fail_p10"))
cell("fail_p11", "AND5x1", A=new("fail_g0"), B=new("fail_g1"), C=f[8], D=f[9], E=f[10], Y=new("fail_p11"))
cell("fail_g2", "AND4x1", A=f[8], B=f[9], C=f[10], D=f[11], Y=new("fail_g2"))
cell("fail_p12", "AND3x1", A=new("fail_g0"), B=new("fail_g1"), C=new("fail_g2"), Y=new("fail_p12"))
cell("fail_p13", "AND4x1", A=new("fail_g0"), B=new("fail_g1"), C=new("fail_g2"), D=f[12], Y=new("fail_p13"))
cell("fail_p14", "AND5x1", A=new("fail_g0"), B=new("fail_g1"), C=new("fail_g2"), D=f[12], E=f[13],
     Y=new("fail_p14"))
cell("fail_g3", "AND3x1", A=f[12], B=f[13], C=f[14], Y=new("fail_g3"))
cell("fail_p15", "AND4x1", A=new("fail_g0"), B=new("fail_g1"), C=new("fail_g2"), D=new("fail_g3"),
     Y=new("fail_p15"))
for bit in range(2, 16):
    if bit not in (4,):
        p[bit] = new(f"fail_p{bit}")
p[4] = new("fail_g0")

# Next state: failures[i] ^ (en & p[i]) = QN ^ !(en & p[i]), cleared by reset
for bit in range(16):
    if bit == 0:
        carry_n = new("fail_en_n")
    else:
        cell(f"fail_c{bit}", "NAND2x1", A=new("fail_en"), B=p[bit], Y=new(f"fail_c{bit}"))
        carry_n = new(f"fail_c{bit}")
    cell(f"fail_x{bit}", "XOR2x1", A=f"new_out:{failures(bit)}:QN", B=carry_n, Y=new(f"fail_x{bit}"))
    cell(f"fail_d{bit}", "AND2x2", A=new("fail_rst"), B=new(f"fail_x{bit}"), Y=new(f"fail_d{bit}"))

# ----------------------------------------------------------------------------
# Read mux and response
# ----------------------------------------------------------------------------

cell("mux_low_a", "AND4x1", A=address(15), B=address(14), C=address(13), D=address(12), Y=new("mux_low_a"))
cell("mux_low_b", "AND4x1", A=address(11), B=address(10), C=address(9), D=address(8), Y=new("mux_low_b"))
cell("mux_low_c", "AND4x1", A=address(7), B=address(6), C=address(1), D=address(0), Y=new("mux_low_c"))
cell("mux_la", "AND3x1", A=new("mux_low_a"), B=new("mux_low_b"), C=new("mux_low_c"), Y=new("mux_la"))
cell("mux_i10_a", "NOR2x1", A=address(5), B=address(3), Y=new("mux_i10_a"))
cell("mux_i10", "AND3x1", A=new("mux_i10_a"), B=address(4), C=address(2), Y=new("mux_i10"))
cell("mux_i0", "AND4x1", A=address(5), B=address(4), C=address(3), D=address(2), Y=new("mux_i0"))
cell("mux_open", "XOR2x1", A=qn("u_axi_slave.request$_DFF_P_"), B=qn("u_axi_slave.acknowledge$_DFFE_PP_"),
     Y=new("mux_open"))
cell("mux_live", "INVx1", A=qn("u_axi_slave.channel_live$_SDFF_PP1_"), Y=new("mux_live"))
cell("mux_start", "AND4x1", A=new("mux_open"), B=new("crst"), C=new("mux_live"), D=MEM_PENDING, Y=new("mux_start"))
cell("mux_done", "INVx1", A=qn("u_controller.mem_done$_DFF_P_"), Y=new("mux_done"))
cell("mux_fin", "OR2x2", A=new("mux_start"), B=new("mux_done"), Y=new("mux_fin"))
cell("mux_k10", "AND4x1", A=new("mux_la"), B=new("mux_i10"), C=READ, D=new("crst"), Y=new("mux_k10"))
cell("mux_m10_n", "NAND3x1", A=new("mux_fin"), B=MEM_PENDING, C=new("mux_k10"), Y=new("mux_m10_n"))
cell("mux_k0", "AND4x1", A=new("mux_la"), B=new("mux_i0"), C=READ, D=new("crst"), Y=new("mux_k0"))
cell("mux_m0_n", "NAND3x1", A=new("mux_fin"), B=MEM_PENDING, C=new("mux_k0"), Y=new("mux_m0_n"))
cell("mux_m0", "INVx1", A=new("mux_m0_n"), Y=new("mux_m0"))
cell("mux_write", "INVx1", A=READ, Y=new("mux_write"))
cell("mux_sw", "NAND2x1", A=qn("u_axi_slave.access_strobe$_DFFE_PP_"), B=new("mux_write"), Y=new("mux_sw"))
cell("mux_h", "AND4x1", A=new("mux_la"), B=new("mux_i10"), C=new("mux_sw"), D=new("crst"), Y=new("mux_h"))
cell("mux_e_n", "NAND2x1", A=new("mux_fin"), B=new("mux_h"), Y=new("mux_e_n"))

error = "u_axi_slave.reply_error$_DFFE_PP_"
cell("mux_error", "AND2x2", A=f"old:{error}:D", B=new("mux_e_n"), Y=new("mux_error"))
lines.append(f"rewire {error} D={new('mux_error')}")
for bit in range(16):
    reply = f"u_axi_slave.reply_data[{bit}]$_DFFE_PP_"
    cell(f"mux_t{bit}", "NOR2x1", A=f"new_out:{failures(bit)}:QN", B=new("mux_m10_n"), Y=new(f"mux_t{bit}"))
    if bit == 0:
        cell("mux_d0", "AO21x1", A1=f"old:{reply}:D", A2=new("mux_m0_n"), B=new("mux_t0"), Y=new("mux_d0"))
    elif bit == 1:
        cell("mux_d1", "OR3x1", A=f"old:{reply}:D", B=new("mux_m0"), C=new("mux_t1"), Y=new("mux_d1"))
    else:
        cell(f"mux_d{bit}", "OR2x2", A=f"old:{reply}:D", B=new(f"mux_t{bit}"), Y=new(f"mux_d{bit}"))
    lines.append(f"rewire {reply} D={new(f'mux_d{bit}')}")

header = ["# Generated by flow/eco_1_1/change_list.py; do not edit",
          f"# cells {sum(line.startswith('cell') for line in lines)}, "
          f"registers {sum(line.startswith('register') for line in lines)}, "
          f"rewired pins {sum(line.startswith('rewire') for line in lines)}"]
with open(sys.argv[1], "w") as out:
    out.write("\n".join(header + lines) + "\n")
print(header[1][2:])
