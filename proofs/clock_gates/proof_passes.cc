#include "kernel/yosys.h"
#include "kernel/sigtools.h"
#include "kernel/ff.h"
#include "kernel/ffinit.h"

USING_YOSYS_NAMESPACE
PRIVATE_NAMESPACE_BEGIN

struct GateEnablePass : public Pass {
	GateEnablePass() : Pass("gate_enable", "model clock gate cells as load enables") {}

	void help() override
	{
		log("\n");
		log("    gate_enable [options] [selection]\n");
		log("\n");
		log("Removes every instance of the clock gate cell. A register or memory port clocked\n");
		log("by the gated clock is clocked by the gate's input clock and loads only while the\n");
		log("gate's enable or test enable is 1.\n");
		log("\n");
		log("    -cell <name>\n");
		log("        clock gate cell type (default: clk_gate)\n");
		log("\n");
		log("    -test_enable <0|1|port>\n");
		log("        tie the test enable of every gate to a constant, or keep the port\n");
		log("        (default: port)\n");
		log("\n");
		log("The pass stops with an error where a gated clock drives anything but a clock\n");
		log("pin, where a gated register is clocked on the falling edge, or where it has a\n");
		log("synchronous reset.\n");
		log("\n");
	}

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		std::string cell_name = "clk_gate";
		std::string test_enable = "port";

		size_t argidx;
		for (argidx = 1; argidx < args.size(); argidx++) {
			if (args[argidx] == "-cell" && argidx + 1 < args.size()) {
				cell_name = args[++argidx];
				continue;
			}
			if (args[argidx] == "-test_enable" && argidx + 1 < args.size()) {
				test_enable = args[++argidx];
				continue;
			}
			break;
		}
		extra_args(args, argidx, design);

		if (test_enable != "port" && test_enable != "0" && test_enable != "1")
			log_cmd_error("-test_enable takes 0, 1 or port.\n");

		IdString cell_type = RTLIL::escape_id(cell_name);
		log_header(design, "Modelling %s cells as load enables.\n", cell_name.c_str());

		for (auto module : design->selected_modules()) {
			SigMap sigmap(module);
			FfInitVals initvals(&sigmap, module);

			// GATES
			dict<SigBit, std::pair<SigBit, SigBit>> gates;
			std::vector<Cell *> gate_cells;
			for (auto cell : module->selected_cells()) {
				if (cell->type != cell_type)
					continue;
				SigSpec clk = cell->getPort(ID(clk));
				SigSpec enable = cell->getPort(ID(enable));
				SigSpec scan = cell->getPort(ID(test_enable));
				SigSpec gclk = cell->getPort(ID(gclk));
				if (GetSize(clk) != 1 || GetSize(enable) != 1 || GetSize(scan) != 1 || GetSize(gclk) != 1)
					log_error("%s.%s: clock gate ports must be one bit wide.\n", log_id(module), log_id(cell));
				if (test_enable == "0")
					scan = State::S0;
				else if (test_enable == "1")
					scan = State::S1;
				SigBit load = module->Or(NEW_ID, enable, scan);
				gates[sigmap(gclk[0])] = {sigmap(clk[0]), load};
				gate_cells.push_back(cell);
			}
			if (gates.empty())
				continue;

			// A gate behind another gate loads only when both enables are 1.
			for (auto &gate : gates) {
				int depth = 0;
				while (gates.count(gate.second.first)) {
					auto &parent = gates.at(gate.second.first);
					gate.second.second = module->And(NEW_ID, gate.second.second, parent.second);
					gate.second.first = parent.first;
					if (++depth > GetSize(gates))
						log_error("%s: clock gates form a loop.\n", log_id(module));
				}
			}

			for (auto cell : gate_cells)
				module->remove(cell);

			// REGISTERS
			int registers = 0;
			int register_bits = 0;
			std::vector<Cell *> ff_cells;
			for (auto cell : module->selected_cells())
				if (cell->is_builtin_ff())
					ff_cells.push_back(cell);

			for (auto cell : ff_cells) {
				FfData ff(&initvals, cell);
				if (!ff.has_clk || !gates.count(sigmap(ff.sig_clk)))
					continue;
				if (!ff.pol_clk)
					log_error("%s.%s is clocked on the falling edge of a gated clock.\n", log_id(module), log_id(cell));
				if (ff.has_srst)
					log_error("%s.%s has a synchronous reset under a gated clock.\n", log_id(module), log_id(cell));
				auto &gate = gates.at(sigmap(ff.sig_clk));
				ff.sig_clk = gate.first;
				if (ff.has_ce) {
					SigSpec load = ff.pol_ce ? SigSpec(ff.sig_ce) : module->Not(NEW_ID, ff.sig_ce);
					ff.sig_ce = module->And(NEW_ID, load, gate.second);
				} else {
					ff.has_ce = true;
					ff.sig_ce = gate.second;
				}
				ff.pol_ce = true;
				registers++;
				register_bits += ff.width;
				ff.emit();
			}

			// MEMORY PORTS
			int ports = 0;
			for (auto cell : module->selected_cells()) {
				if (!cell->type.in(ID($memwr), ID($memwr_v2), ID($memrd), ID($memrd_v2)))
					continue;
				if (!cell->getParam(ID::CLK_ENABLE).as_bool())
					continue;
				SigBit clk = sigmap(cell->getPort(ID::CLK)[0]);
				if (!gates.count(clk))
					continue;
				if (!cell->getParam(ID::CLK_POLARITY).as_bool())
					log_error("%s.%s is clocked on the falling edge of a gated clock.\n", log_id(module), log_id(cell));
				if (cell->type == ID($memrd_v2) && !cell->getPort(ID::SRST).is_fully_zero())
					log_error("%s.%s has a synchronous reset under a gated clock.\n", log_id(module), log_id(cell));
				auto &gate = gates.at(clk);
				SigSpec enable = cell->getPort(ID::EN);
				SigSpec load = SigSpec(gate.second, GetSize(enable));
				cell->setPort(ID::EN, module->And(NEW_ID, enable, load));
				cell->setPort(ID::CLK, gate.first);
				ports++;
			}

			// LEFTOVER USE
			// A gated clock that still drives logic or a port would be left undriven.
			pool<SigBit> gated;
			for (auto &gate : gates)
				gated.insert(gate.first);
			for (auto cell : module->cells())
				for (auto &conn : cell->connections())
					if (cell->input(conn.first))
						for (auto bit : sigmap(conn.second))
							if (gated.count(bit))
								log_error("%s: gated clock %s drives %s.%s.\n", log_id(module), log_signal(bit),
									  log_id(cell), log_id(conn.first));
			for (auto wire : module->wires())
				if (wire->port_output)
					for (auto bit : sigmap(wire))
						if (gated.count(bit))
							log_error("%s: gated clock %s drives output %s.\n", log_id(module), log_signal(bit),
								  log_id(wire));

			log("%s: %d gates, %d registers (%d bits) and %d memory ports now load on the gate enable.\n",
			    log_id(module), GetSize(gate_cells), registers, register_bits, ports);
		}
	}
} GateEnablePass;

struct SyncResetPass : public Pass {
	SyncResetPass() : Pass("sync_reset", "take asynchronous resets and loads as synchronous ones") {}

	void help() override
	{
		log("\n");
		log("    sync_reset [selection]\n");
		log("\n");
		log("Turns every register with an asynchronous reset or load into a plain register\n");
		log("whose next state takes the reset or load value while it is active, and unmaps\n");
		log("load enables and synchronous resets into the next-state logic. The register\n");
		log("keeps its output wire, so that registers can be matched by name.\n");
		log("\n");
	}

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		extra_args(args, 1, design);
		log_header(design, "Taking asynchronous resets as synchronous.\n");

		for (auto module : design->selected_modules()) {
			SigMap sigmap(module);
			FfInitVals initvals(&sigmap, module);
			std::vector<Cell *> ff_cells;
			for (auto cell : module->selected_cells())
				if (cell->is_builtin_ff())
					ff_cells.push_back(cell);

			int changed = 0;
			for (auto cell : ff_cells) {
				FfData ff(&initvals, cell);
				if (!ff.has_clk)
					log_error("%s.%s has no clock.\n", log_id(module), log_id(cell));
				if (ff.has_sr)
					log_error("%s.%s has per-bit set and reset.\n", log_id(module), log_id(cell));
				ff.unmap_ce();
				ff.unmap_srst();
				if (ff.has_aload) {
					SigSpec active = ff.pol_aload ? SigSpec(ff.sig_aload) : module->Not(NEW_ID, ff.sig_aload);
					ff.sig_d = module->Mux(NEW_ID, ff.sig_d, ff.sig_ad, active);
					ff.has_aload = false;
				}
				if (ff.has_arst) {
					SigSpec active = ff.pol_arst ? SigSpec(ff.sig_arst) : module->Not(NEW_ID, ff.sig_arst);
					ff.sig_d = module->Mux(NEW_ID, ff.sig_d, ff.val_arst, active);
					ff.has_arst = false;
				}
				ff.emit();
				changed++;
			}
			log("%s: %d registers now plain.\n", log_id(module), changed);
		}
	}
} SyncResetPass;

struct CutRegistersPass : public Pass {
	CutRegistersPass() : Pass("cut_registers", "turn register bits into named inputs and outputs") {}

	void help() override
	{
		log("\n");
		log("    cut_registers [selection]\n");
		log("\n");
		log("Removes every plain register and makes each of its bits an input port NAME.q\n");
		log("(the present state) and an output port NAME.d (the next state), where NAME is\n");
		log("the public wire bit that the register drives, such as state_q[3]. Two designs\n");
		log("cut this way have the same ports where their registers match bit for bit.\n");
		log("The present-state port carries the attribute register_clock, the clock edge and\n");
		log("the public name of the register's clock, so that two designs can be checked to\n");
		log("clock each matched bit alike.\n");
		log("\n");
	}

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		extra_args(args, 1, design);
		log_header(design, "Cutting registers into ports.\n");

		for (auto module : design->selected_modules()) {
			SigMap sigmap(module);

			// Public name of every driven bit, the shortest wire name first.
			dict<SigBit, std::string> names;
			for (auto wire : module->wires()) {
				if (!wire->name.isPublic())
					continue;
				for (int i = 0; i < wire->width; i++) {
					std::string name = wire->name.str();
					if (wire->width > 1)
						name += stringf("[%d]", wire->start_offset + i);
					SigBit bit = sigmap(SigBit(wire, i));
					if (!names.count(bit) || GetSize(name) < GetSize(names.at(bit)) ||
					    (GetSize(name) == GetSize(names.at(bit)) && name < names.at(bit)))
						names[bit] = name;
				}
			}

			std::vector<Cell *> ff_cells;
			for (auto cell : module->selected_cells())
				if (cell->is_builtin_ff())
					ff_cells.push_back(cell);

			int bits = 0;
			pool<std::string> used;
			for (auto cell : ff_cells) {
				if (cell->type != ID($dff))
					log_error("%s.%s is a %s, run sync_reset first.\n", log_id(module), log_id(cell), log_id(cell->type));
				SigSpec q = cell->getPort(ID::Q);
				SigSpec d = cell->getPort(ID::D);
				SigBit clk = sigmap(cell->getPort(ID::CLK)[0]);
				std::string clock = cell->getParam(ID::CLK_POLARITY).as_bool() ? "posedge " : "negedge ";
				clock += names.count(clk) ? names.at(clk) : std::string(log_signal(clk));
				for (int i = 0; i < GetSize(q); i++) {
					SigBit bit = sigmap(q[i]);
					std::string name;
					if (q[i].wire && q[i].wire->name.isPublic()) {
						name = q[i].wire->name.str();
						if (q[i].wire->width > 1)
							name += stringf("[%d]", q[i].wire->start_offset + q[i].offset);
					} else if (names.count(bit)) {
						name = names.at(bit);
					} else {
						log_error("%s.%s: register bit %s has no public name.\n", log_id(module), log_id(cell), log_signal(q[i]));
					}
					if (used.count(name))
						log_error("%s: two register bits are named %s.\n", log_id(module), name.c_str());
					used.insert(name);
					Wire *present = module->addWire(name + ".q");
					Wire *next = module->addWire(name + ".d");
					present->port_input = true;
					present->set_string_attribute(ID(register_clock), clock);
					next->port_output = true;
					module->connect(q[i], present);
					module->connect(next, d[i]);
					bits++;
				}
				module->remove(cell);
			}
			module->fixup_ports();
			log("%s: %d register bits cut.\n", log_id(module), bits);
		}
	}
} CutRegistersPass;

PRIVATE_NAMESPACE_END
