#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vabeokuta_bpm.h"
#include "verilated.h"
#ifdef FAULT_MODEL
#include "verilated_save.h"
#endif

namespace {

constexpr int chains = 8;

struct Pattern {
    std::vector<uint8_t> scan_in;
    unsigned adc_a = 0;
    unsigned adc_b = 0;
    unsigned adc_c = 0;
    unsigned adc_d = 0;
    unsigned adc_ref = 0;
    unsigned spi_cs_n = 1;
    unsigned spi_mosi = 0;
    unsigned ramp_start = 0;
    int clock = 0;
};

struct Patterns {
    int cycles = 0;
    std::vector<Pattern> list;
};

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "%s\n", message.c_str());
    std::exit(2);
}

Patterns read_patterns(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("no pattern file " + path);
    Patterns patterns;
    std::string word;
    in >> word >> patterns.cycles;
    if (word != "cycles" || patterns.cycles <= 0) fail("pattern file must start with cycles N");
    while (in >> word) {
        if (word != "pattern") fail("unexpected word " + word + " in pattern file");
        Pattern pattern;
        pattern.scan_in.assign(patterns.cycles, 0);
        for (int k = 0; k < chains; k++) {
            std::string bits;
            in >> bits;
            if ((int)bits.size() != patterns.cycles) fail("chain line of wrong length");
            for (int n = 0; n < patterns.cycles; n++) {
                if (bits[n] == '1') pattern.scan_in[n] |= 1u << k;
            }
        }
        in >> word;
        if (word != "inputs") fail("inputs line missing");
        in >> pattern.adc_a >> pattern.adc_b >> pattern.adc_c >> pattern.adc_d >> pattern.adc_ref
           >> pattern.spi_cs_n >> pattern.spi_mosi >> pattern.ramp_start;
        if (!in) fail("inputs line cut short");
        in >> word >> pattern.clock;
        if (word != "clock" || !in || pattern.clock < 0 || pattern.clock > 2) fail("clock line missing or wrong");
        patterns.list.push_back(pattern);
    }
    if (patterns.list.empty()) fail("no patterns");
    return patterns;
}

void write_file(const std::string& path, const std::vector<uint8_t>& data) {
    std::ofstream out(path, std::ios::binary);
    out.write(reinterpret_cast<const char*>(data.data()), (std::streamsize)data.size());
    if (!out) fail("cannot write " + path);
}

#ifdef FAULT_MODEL
class MemorySave : public VerilatedSerialize {
  public:
    explicit MemorySave(std::vector<uint8_t>& data) : m_data(data) {
        m_data.clear();
        m_isOpen = true;
        header();
    }
    void finish() {
        trailer();
        flush();
    }
    void flush() override {
        m_data.insert(m_data.end(), m_bufp, m_cp);
        m_cp = m_bufp;
    }

  private:
    std::vector<uint8_t>& m_data;
};

class MemoryRestore : public VerilatedDeserialize {
  public:
    explicit MemoryRestore(const std::vector<uint8_t>& data) : m_data(data) {
        m_isOpen = true;
        m_cp = m_bufp;
        m_endp = m_bufp;
        header();
    }
    void finish() { trailer(); }

  protected:
    // the base class calls this before every read near the end of the data
    void fill() override {
        if (m_next == m_data.size()) return;
        uint8_t* target = m_bufp;
        for (const uint8_t* source = m_cp; source < m_endp; *target++ = *source++) {}
        m_endp = m_bufp + (m_endp - m_cp);
        m_cp = m_bufp;
        size_t room = (size_t)(m_bufp + bufferSize() - m_endp);
        size_t count = std::min(room, m_data.size() - m_next);
        std::memcpy(m_endp, m_data.data() + m_next, count);
        m_endp += count;
        m_next += count;
    }

  private:
    const std::vector<uint8_t>& m_data;
    size_t m_next = 0;
};
#endif

class Bench {
  public:
    Bench() {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vabeokuta_bpm>(context.get());
        top->test_mode = 1;
        top->scan_en = 1;
        top->rst_n = 1;
        top->spi_cs_n = 1;
#ifdef FAULT_MODEL
        clear_fault();
#endif
        set_clocks(0);
        step();
        top->rst_n = 0;
        step();
        top->rst_n = 1;
        step();
    }

    ~Bench() { top->final(); }

    // the three clock pads all carry the scan clock
    void set_clocks(int value) {
        top->clk_core = value;
        top->adc_clk = value;
        top->spi_sck = value;
    }

    void step(int time = 1) {
        top->eval();
        context->timeInc(time);
    }

    // one cycle of the scan clock: out_data is read and the scan inputs
    // are set while the clock is low, then the clock rises and falls
    uint8_t shift(uint8_t bits) {
        uint8_t out = top->out_data;
        top->adc_a = bits & 0x7f;
        top->adc_b = (top->adc_b & 0x7e) | ((bits >> 7) & 1);
        step(5);
        set_clocks(1);
        step(20);
        set_clocks(0);
        step(15);
        return out;
    }

    // the capture pulse on one clock pad: clk_core, adc_clk or spi_sck
    void set_capture_clock(int clock, int value) {
        if (clock == 0) top->clk_core = value;
        if (clock == 1) top->adc_clk = value;
        if (clock == 2) top->spi_sck = value;
    }

    // scan_en and the inputs change while the clocks are low, and scan_en
    // rises again after the falling edge, so that the flops on the falling
    // edge of adc_clk capture too when adc_clk is the capture clock
    void capture(const Pattern& pattern) {
        top->scan_en = 0;
        top->adc_a = pattern.adc_a;
        top->adc_b = pattern.adc_b;
        top->adc_c = pattern.adc_c;
        top->adc_d = pattern.adc_d;
        top->adc_ref = pattern.adc_ref;
        top->spi_cs_n = pattern.spi_cs_n;
        top->spi_mosi = pattern.spi_mosi;
        top->ramp_start = pattern.ramp_start;
        step(5);
        set_capture_clock(pattern.clock, 1);
        step(20);
        set_capture_clock(pattern.clock, 0);
        step(5);
        top->scan_en = 1;
        step(10);
    }

#ifdef FAULT_MODEL
    void set_fault(int index, int value) {
        top->fault_index = index;
        top->fault_value = value;
    }

    void clear_fault() { set_fault(0xffff, 0); }

    std::vector<uint8_t> probe() {
        top->probe_strobe = 1;
        top->eval();
        top->probe_strobe = 0;
        top->eval();
        std::vector<uint8_t> bits(PROBE_BITS);
        for (int bit = 0; bit < PROBE_BITS; bit++) bits[bit] = (top->probe[bit / 32] >> (bit % 32)) & 1;
        return bits;
    }

    void save(std::vector<uint8_t>& data) {
        MemorySave stream(data);
        stream << *top;
        stream.finish();
    }

    void restore(const std::vector<uint8_t>& data) {
        MemoryRestore stream(data);
        stream >> *top;
        stream.finish();
    }
#endif

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vabeokuta_bpm> top;
};

// shift-out of every pattern's capture, cycles bytes a pattern
void run(const Patterns& patterns, const std::string& path) {
    Bench bench;
    std::vector<uint8_t> responses;
    const int count = (int)patterns.list.size();
    for (int p = 0; p <= count; p++) {
        for (int n = 0; n < patterns.cycles; n++) {
            uint8_t out = bench.shift(p < count ? patterns.list[p].scan_in[n] : 0);
            if (p > 0) responses.push_back(out);
        }
        if (p < count) bench.capture(patterns.list[p]);
    }
    write_file(path, responses);
}

#ifdef FAULT_MODEL
// Delay and polarity of every probed flop: a one is shifted into each chain
// alone behind a background of zeros, and the cycle after which a flop
// leaves its background value is its distance from the scan input.
void map_chains(const std::string& path, int cycles) {
    Bench bench;
    for (int n = 0; n < cycles; n++) bench.shift(0);
    std::vector<uint8_t> background = bench.probe();
    std::vector<int> chain(PROBE_BITS, -1), delay(PROBE_BITS, -1);
    for (int k = 0; k < chains; k++) {
        for (int n = 0; n < cycles; n++) {
            bench.shift(n == 0 ? (uint8_t)(1u << k) : 0);
            std::vector<uint8_t> state = bench.probe();
            for (int bit = 0; bit < PROBE_BITS; bit++) {
                if (state[bit] != background[bit] && delay[bit] < 0) {
                    chain[bit] = k;
                    delay[bit] = n;
                }
            }
        }
    }
    std::ofstream out(path);
    for (int bit = 0; bit < PROBE_BITS; bit++) {
        out << bit << ' ' << chain[bit] << ' ' << delay[bit] << ' ' << (int)background[bit] << '\n';
    }
}

// Every fault is tried on the fault-free state before each capture, which is
// restored for it, and the flops after its capture are compared with the
// fault-free ones. A fault that changes them is kept, and its state is
// shifted out beside the fault-free shift-out of the same pattern, which
// gives the first place at which out_data differs.
void faults(const Patterns& patterns, const std::vector<std::pair<int, int>>& list, const std::string& states_path,
            const std::string& responses_path) {
    struct Found {
        size_t fault;
        int changed;
        std::vector<uint8_t> state;
    };
    Bench bench;
    const int count = (int)patterns.list.size();
    const int cycles = patterns.cycles;
    std::vector<bool> done(list.size(), false);
    std::vector<Found> found;
    std::vector<uint8_t> states, responses, stream, before, after;
    for (int p = 0; p <= count; p++) {
        auto bits = [&](int n) { return p < count ? patterns.list[p].scan_in[n] : (uint8_t)0; };
        stream.clear();
        for (int n = 0; n < cycles; n++) stream.push_back(bench.shift(bits(n)));
        if (p > 0) responses.insert(responses.end(), stream.begin(), stream.end());

        if (!found.empty()) {
            bench.save(before);
            for (const Found& entry : found) {
                bench.restore(entry.state);
                bench.set_fault(list[entry.fault].first, list[entry.fault].second);
                int place = -1;
                uint8_t difference = 0;
                for (int n = 0; n < cycles && place < 0; n++) {
                    uint8_t out = bench.shift(bits(n));
                    if (out != stream[n]) {
                        place = n;
                        difference = out ^ stream[n];
                    }
                }
                const auto& fault = list[entry.fault];
                if (place < 0) {
                    std::printf("fault %d %d unseen %d %d\n", fault.first, fault.second, p - 1, entry.changed);
                } else {
                    std::printf("fault %d %d detected %d %d %d %d\n", fault.first, fault.second, p - 1, place,
                                difference, entry.changed);
                }
            }
            found.clear();
            bench.restore(before);
            bench.clear_fault();
            std::fflush(stdout);
        }
        if (p == count) break;

        std::vector<uint8_t> state = bench.probe();
        if (!states_path.empty()) states.insert(states.end(), state.begin(), state.end());
        bench.save(before);
        bench.capture(patterns.list[p]);
        std::vector<uint8_t> good = bench.probe();
        bench.save(after);
        for (size_t f = 0; f < list.size(); f++) {
            if (done[f]) continue;
            bench.restore(before);
            bench.set_fault(list[f].first, list[f].second);
            bench.capture(patterns.list[p]);
            std::vector<uint8_t> faulty = bench.probe();
            int changed = 0;
            for (int bit = 0; bit < PROBE_BITS; bit++) changed += faulty[bit] != good[bit];
            if (changed) {
                found.push_back({f, changed, {}});
                bench.save(found.back().state);
                done[f] = true;
            }
        }
        bench.restore(after);
        bench.clear_fault();
    }
    for (size_t f = 0; f < list.size(); f++) {
        if (!done[f]) std::printf("fault %d %d undetected\n", list[f].first, list[f].second);
    }
    if (!states_path.empty()) write_file(states_path, states);
    if (!responses_path.empty()) write_file(responses_path, responses);
}
#endif

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> args(argv + 1, argv + argc);
    const std::string mode = args.empty() ? "" : args[0];

    if (mode == "run" && args.size() == 3) {
        run(read_patterns(args[1]), args[2]);
        return 0;
    }

#ifdef FAULT_MODEL
    if (mode == "map" && args.size() == 3) {
        map_chains(args[1], std::atoi(args[2].c_str()));
        return 0;
    }

    // faults as INDEX:VALUE,INDEX:VALUE,...
    if (mode == "faults" && (args.size() == 3 || args.size() == 5)) {
        std::vector<std::pair<int, int>> list;
        std::stringstream items(args[2]);
        std::string item;
        while (std::getline(items, item, ',')) {
            int index = 0, value = 0;
            if (std::sscanf(item.c_str(), "%d:%d", &index, &value) != 2) fail("bad fault " + item);
            list.emplace_back(index, value);
        }
        faults(read_patterns(args[1]), list, args.size() == 5 ? args[3] : "", args.size() == 5 ? args[4] : "");
        return 0;
    }
#endif

    fail("usage: run PATTERNS RESPONSES | map OUT CYCLES | faults PATTERNS LIST [STATES RESPONSES]");
}
