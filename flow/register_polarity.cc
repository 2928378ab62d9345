// Register polarity for flops that give only QN, as a Yosys pass
#include "kernel/yosys.h"
#include "kernel/ff.h"
#include "kernel/ffinit.h"
#include "kernel/newcelltypes.h"
#include "kernel/sigtools.h"

#include <fstream>
#include <limits>

USING_YOSYS_NAMESPACE
PRIVATE_NAMESPACE_BEGIN

const double impossible = std::numeric_limits<double>::infinity();

struct Register {
	Cell *cell = nullptr;
	bool fixed = true;
	// The register whose output reaches D through NOT and BUF cells alone, and
	// the number of NOTs on the way, odd or even
	int parent = -1;
	bool parent_inverted = false;
	std::vector<int> children;
	// Values that ports and black boxes take from the register's output, or give
	// to its D, as a set: bit 0 for the true value, bit 1 for the complement
	int port_loads = 0;
	int port_source = 0;
	double cost[2] = {0.0, 0.0};
	bool buffered[2] = {false, false};
	bool inverted = false;
};

struct RegisterPolarityPass : public Pass {
	RegisterPolarityPass() : Pass("register_polarity", "store registers inverted to spare QN inverters") {}

	void help() override
	{
		log("\n");
		log("    register_polarity [options] [selection]\n");
		log("\n");
		log("Chooses a polarity for each selected single-bit flop with a clock and no\n");
		log("asynchronous control, for a library whose flops give only QN, and stores the\n");
		log("chosen ones inverted: NOT before D, NOT after Q. A flop stored inverted is\n");
		log("renamed with the suffix before its first '$' (a flop 'x[3]$_DFF_P_' becomes\n");
		log("'x[3]_inverted$_DFF_P_'), so that no tool pairs it with the upright register\n");
		log("by name.\n");
		log("A flop stored inverted then gives the register's true value on QN, and\n");
		log("dfflibmap's own NOT on QN and ABC cancel or absorb the NOTs. Unselected\n");
		log("flops keep their polarity. Run it on a flat design after generic synthesis\n");
		log("and before dfflibmap.\n");
		log("\n");
		log("The choice minimises the inverters that stay on QN: one where a register's\n");
		log("output feeds a flop, an output port or a black box in the polarity that QN\n");
		log("lacks, and one where an input port or a black box feeds D in the polarity\n");
		log("that the flop does not store. Logic takes either polarity, and ties keep a\n");
		log("register upright. Registers linked through NOT and BUF cells alone form\n");
		log("trees, which are solved exactly.\n");
		log("\n");
		log("    -list <file>\n");
		log("        write the new names of the registers stored inverted, one a line\n");
		log("\n");
		log("    -suffix <text>\n");
		log("        the suffix of a flop stored inverted (default: _inverted)\n");
		log("\n");
	}

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		std::string list_file;
		suffix = "_inverted";

		log_header(design, "Executing REGISTER_POLARITY pass.\n");

		size_t argidx;
		for (argidx = 1; argidx < args.size(); argidx++) {
			if (args[argidx] == "-list" && argidx + 1 < args.size()) {
				list_file = args[++argidx];
				continue;
			}
			if (args[argidx] == "-suffix" && argidx + 1 < args.size()) {
				suffix = args[++argidx];
				continue;
			}
			break;
		}
		extra_args(args, argidx, design);

		std::vector<std::string> inverted_names;
		for (auto module : design->modules()) {
			if (module->get_blackbox_attribute())
				continue;
			run(module, design, inverted_names);
		}

		if (!list_file.empty()) {
			std::sort(inverted_names.begin(), inverted_names.end());
			std::ofstream list(list_file);
			if (!list)
				log_error("Cannot write %s.\n", list_file.c_str());
			for (auto &name : inverted_names)
				list << name << "\n";
		}
	}

	std::string suffix;

	void run(Module *module, Design *design, std::vector<std::string> &inverted_names)
	{
		SigMap sigmap(module);
		FfInitVals initvals(&sigmap, module);

		// Drivers and loads of every bit
		dict<SigBit, std::pair<Cell *, IdString>> drivers;
		dict<SigBit, std::vector<std::pair<Cell *, IdString>>> loads;
		pool<SigBit> input_bits;
		pool<SigBit> output_bits;
		for (auto cell : module->cells())
			for (auto &connection : cell->connections()) {
				bool is_output = cell->output(connection.first);
				bool is_input = cell->input(connection.first) || !is_output;
				for (auto bit : sigmap(connection.second)) {
					if (!bit.wire)
						continue;
					if (is_output)
						drivers[bit] = {cell, connection.first};
					if (is_input)
						loads[bit].push_back({cell, connection.first});
				}
			}
		for (auto wire : module->wires()) {
			if (wire->port_input)
				for (auto bit : sigmap(wire))
					input_bits.insert(bit);
			if (wire->port_output)
				for (auto bit : sigmap(wire))
					output_bits.insert(bit);
		}

		// Registers
		std::vector<Register> registers;
		dict<Cell *, int> index;
		for (auto cell : module->cells()) {
			if (!StaticCellTypes::categories.is_ff(cell->type))
				continue;
			FfData ff(&initvals, cell);
			Register reg;
			reg.cell = cell;
			reg.fixed = !design->selected(module, cell) || !ff.is_fine || ff.width != 1 || !ff.has_clk ||
				    ff.has_arst || ff.has_aload || ff.has_sr || ff.has_gclk;
			index[cell] = GetSize(registers);
			registers.push_back(reg);
		}

		auto is_gate = [](Cell *cell) { return cell->type.in(ID($_NOT_), ID($_BUF_)); };
		auto is_black_box = [&](Cell *cell) {
			Module *master = design->module(cell->type);
			return master && master->get_blackbox_attribute();
		};

		// Sources of D
		for (int i = 0; i < GetSize(registers); i++) {
			Register &reg = registers[i];
			FfData ff(&initvals, reg.cell);
			if (ff.has_ce || ff.has_srst)
				continue;
			SigBit bit = sigmap(ff.sig_d[0]);
			bool inverted = false;
			for (int hop = 0; hop < 64 && drivers.count(bit) && is_gate(drivers.at(bit).first); hop++) {
				Cell *gate = drivers.at(bit).first;
				inverted ^= gate->type == ID($_NOT_);
				bit = sigmap(gate->getPort(ID::A)[0]);
			}
			if (input_bits.count(bit)) {
				reg.port_source |= inverted ? 2 : 1;
				continue;
			}
			if (!drivers.count(bit))
				continue;
			Cell *driver = drivers.at(bit).first;
			if (is_black_box(driver)) {
				reg.port_source |= inverted ? 2 : 1;
			} else if (index.count(driver) && drivers.at(bit).second == ID::Q && index.at(driver) != i) {
				reg.parent = index.at(driver);
				reg.parent_inverted = inverted;
			}
		}

		// Loads of Q
		for (int i = 0; i < GetSize(registers); i++) {
			Register &reg = registers[i];
			std::vector<std::pair<SigBit, bool>> pending = {{sigmap(reg.cell->getPort(ID::Q)[0]), false}};
			pool<SigBit> seen;
			while (!pending.empty()) {
				auto [bit, inverted] = pending.back();
				pending.pop_back();
				if (!bit.wire || seen.count(bit))
					continue;
				seen.insert(bit);
				int parity = inverted ? 2 : 1;
				if (output_bits.count(bit))
					reg.port_loads |= parity;
				if (!loads.count(bit))
					continue;
				for (auto &[cell, port] : loads.at(bit)) {
					if (is_gate(cell)) {
						pending.push_back({sigmap(cell->getPort(ID::Y)[0]), inverted ^ (cell->type == ID($_NOT_))});
					} else if (is_black_box(cell)) {
						reg.port_loads |= parity;
					}
				}
			}
		}

		// Trees, with any cycle cut at one of its registers
		for (int i = 0; i < GetSize(registers); i++)
			if (registers[i].parent >= 0)
				registers[registers[i].parent].children.push_back(i);
		std::vector<int> order;
		std::vector<bool> visited(registers.size(), false);
		auto visit = [&](int root) {
			std::vector<int> stack = {root};
			while (!stack.empty()) {
				int node = stack.back();
				stack.pop_back();
				visited[node] = true;
				order.push_back(node);
				for (int child : registers[node].children)
					if (!visited[child])
						stack.push_back(child);
			}
		};
		for (int i = 0; i < GetSize(registers); i++)
			if (registers[i].parent < 0)
				visit(i);
		int cycles = 0;
		for (int i = 0; i < GetSize(registers); i++) {
			if (visited[i])
				continue;
			int node = i;
			pool<int> path;
			while (!path.count(node)) {
				path.insert(node);
				node = registers[node].parent;
			}
			Register &cut = registers[node];
			auto &siblings = registers[cut.parent].children;
			siblings.erase(std::find(siblings.begin(), siblings.end(), node));
			cut.parent = -1;
			cycles++;
			visit(node);
		}

		// Cost of each polarity, children first. QN gives the complement of what
		// the flop stores, which is the register's true value when it is stored
		// inverted.
		for (int k = GetSize(order) - 1; k >= 0; k--) {
			Register &reg = registers[order[k]];
			for (int polarity = 0; polarity < 2; polarity++) {
				if (polarity && reg.fixed) {
					reg.cost[polarity] = impossible;
					continue;
				}
				int direct = polarity ? 1 : 2;
				double source = (reg.port_source & (polarity ? 1 : 2)) ? 1.0 : 0.0;
				double unbuffered = impossible;
				if (!(reg.port_loads & ~direct)) {
					unbuffered = source;
					for (int child : reg.children) {
						Register &load = registers[child];
						unbuffered += load.cost[polarity ^ 1 ^ load.parent_inverted];
					}
				}
				double buffered = source + 1.0;
				for (int child : reg.children) {
					Register &load = registers[child];
					buffered += std::min(load.cost[0], load.cost[1]);
				}
				reg.buffered[polarity] = buffered < unbuffered;
				reg.cost[polarity] = std::min(buffered, unbuffered);
			}
		}

		// Polarity of each register, parents first
		for (int node : order) {
			Register &reg = registers[node];
			if (reg.parent < 0) {
				reg.inverted = reg.cost[1] < reg.cost[0];
				continue;
			}
			Register &parent = registers[reg.parent];
			if (parent.buffered[parent.inverted])
				reg.inverted = reg.cost[1] < reg.cost[0];
			else
				reg.inverted = parent.inverted ^ 1 ^ reg.parent_inverted;
		}

		int candidates = 0;
		int links = 0;
		int count = 0;
		for (auto &reg : registers) {
			candidates += !reg.fixed;
			links += reg.parent >= 0;
			if (!reg.inverted)
				continue;
			log_assert(!reg.fixed);
			FfData ff(&initvals, reg.cell);
			ff.flip_bits({0});
			Cell *cell = ff.emit();

			// New name
			std::string name = cell->name.str();
			size_t at = name.find('$', 1);
			if (at == std::string::npos)
				at = name.size();
			IdString new_name = name.substr(0, at) + suffix + name.substr(at);
			if (module->cell(new_name) != nullptr)
				log_error("Cannot rename %s: %s exists.\n", log_id(cell->name), log_id(new_name));
			module->rename(cell, new_name);
			inverted_names.push_back(log_id(new_name));
			count++;
		}
		log("%s: %d flops, %d free to invert, %d linked to a flop, %d cycles cut, %d stored inverted.\n",
		    log_id(module), GetSize(registers), candidates, links, cycles, count);
	}
} RegisterPolarityPass;

PRIVATE_NAMESPACE_END
