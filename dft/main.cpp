#include "capture.hpp"
#include "faults.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace {

void usage()
{
    fprintf(stderr,
            "usage: netsim capture --netlist NETLIST.v --chains chains.txt --patterns P.txt --out E.txt [--lib FILE]...\n"
            "       netsim faults --netlist NETLIST.v --chains chains.txt --out REPORT [--patterns N] [--seed N]\n"
            "                     [--pattern-file P.txt] [--sample N] [--threads N] [--verify N] [--report-faults FILE]\n"
            "                     [--lib FILE]...\n");
    exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2)
        usage();
    Options options;
    options.command = argv[1];
    for (int i = 2; i < argc; i++) {
        std::string option = argv[i];
        if (i + 1 >= argc)
            usage();
        std::string value = argv[++i];
        if (option == "--netlist")
            options.netlist = value;
        else if (option == "--chains")
            options.chains = value;
        else if (option == "--patterns")
            options.patterns = value;
        else if (option == "--out")
            options.out = value;
        else if (option == "--lib")
            options.libraries.push_back(value);
        else if (option == "--seed")
            options.seed = std::stoull(value);
        else if (option == "--sample")
            options.sample = std::stoi(value);
        else if (option == "--report-faults")
            options.fault_list = value;
        else if (option == "--pattern-file")
            options.pattern_file = value;
        else if (option == "--verify")
            options.verify = std::stoi(value);
        else if (option == "--threads")
            options.threads = std::stoi(value);
        else
            usage();
    }
    if (options.netlist.empty() || options.chains.empty() || options.out.empty())
        usage();

    // Kit libraries
    Library library;
    if (options.libraries.empty()) {
        const char* kit = getenv("PDK_ROOT");
        if (!kit)
            fail("PDK_ROOT is not set and no --lib is given");
        std::string refs = std::string(kit) + "/ihp-sg13g2/libs.ref";
        options.libraries = {refs + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                             refs + "/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"};
        library.macro_folder = refs + "/sg13g2_sram/lib";
    }
    for (const auto& path : options.libraries)
        library.read(path);

    Design design;
    design.read(options.netlist, library);
    Chains chains;
    chains.read(options.chains);
    printf("netlist %s: %zu instances, %zu nets, %zu inputs, %zu outputs, %zu sequential\n", options.netlist.c_str(),
           design.instances.size(), design.nets.size(), design.inputs.size(), design.outputs.size(),
           design.sequential.size());

    if (options.command == "capture") {
        if (options.patterns.empty())
            usage();
        return run_capture(design, chains, options);
    }
    if (options.command == "faults")
        return run_faults(design, chains, options);
    usage();
}
